024: the port registers' clock against the clock check's bar
=============================================================

The sign-off command on run 022's layout (attempt 3, commit 391a919, the
functional workload with ``--record``) ended::

  FAIL  clocks       29 of 30 items passed, 5990 s
        fail port_skew/func/SS/clk: 0.053112 ns (at most 0.0526),
          u_scoreboard.ready[7]$_SDFF_PP1_/CLK at 0.3031, mean 0.25;
          1 of 871 port registers over
  SIGNOFF FAIL fps950-func (not signed off): 27 passed; failed: clocks

Every other check passed on that layout, slack 51 of 51 among them. The
clock check holds every register on a port path within 5% of the period
(52.6 ps) of the port registers' mean clock arrival, at every corner, and
two skew buffers in front of ``u_scoreboard.ready[7]``'s leaf put it 53.1
ps after that mean.

Measure in the flow
-------------------

The constraints' helper measures each register's clock arrival midway
between early and late at one corner, as the port budgets and the clock
check take it. On run 022's final extraction it puts ``u_scoreboard.ready[7]``
at 303.35 ps against a mean over all registers of 248.50 ps (+54.85 ps),
where the sign-off command had 303.1 ps against the port registers' mean
of 250 ps (+53.1 ps): the flow's figure reads about 1.7 ps high. Run 023's
layout, two buffers everywhere as in run 022, has its latest delayed
register at +55.6 ps by this measure.

Two fixes tried
---------------

1. A limit at the tree stage (scratch build from run 023's placement):
   a leaf gets its second buffer only while its latest register, plus the
   delay that its first buffer added, stays within 38 ps of the mean on the
   tree stage's estimate. Only 5 of the 30 leaves got a second buffer; the
   latest delayed register was +33.7 ps on the estimate. Setup paid for it:
   -14.2 ps after the tree stage's repair (run 023: +2.0), -10.0 ps on the
   global routes, and -12.8 ps on the final extraction, where the
   threshold swaps reached no better than -13.0 ps and three of them broke
   hold at FF (-0.8 ps). Not kept.
2. SLVT twins for the skew buffers on the routed layout (kept): the
   threshold-swap stage (``flow/vt_eco.tcl``, ``FPS_VT_ECO="5 5 47"``)
   first finds each leaf whose latest register arrives more than 47 ps
   after the mean, on the extraction of the routed layout, and gives both
   of its buffers their SLVT twin (same footprint and pins, no wire
   changes), then repairs the setup paths under 5 ps as before. On run
   023's routed layout (scratch build from its route stage, the same
   scripts and settings as commit c3a893e):

   * 6 leaves over 47 ps, 12 buffers swapped; the latest delayed register
     went from +55.6 to +47.0 ps (``u_scoreboard.ready[19]``), which is
     about +45.3 ps in the sign-off command's terms against its 52.6 ps;
   * setup at SS in ``func`` went from +13.0 to +6.6 ps with it, and one
     more swap on a setup path (``u_window.mark1_q[22]``, an RVT SDFHx3)
     left +6.71 ps (the flow's timing, one mode at one corner);
   * hold at FF +8.27 ps in every mode, unchanged; no swap taken back;
     shift +273.2 ps and capture +932.5 ps at SS, unchanged;
   * SLVT 10.4% of 98,484 cells.

The sign-off command's slack, clocks and electrical checks on this final
layout (``signoff run signoff/fps950.toml -D grade=... --only
slack,clocks,electrical -j 3``, started in the scratch build): slack 51 of
51 and electrical 19 of 19 passed after 1,276 s. Worst setup at SS: +7.6 ps
in ``func`` (+129.0 ps at FF), +274.0 ps in ``shift``, +933.6 ps in
``capture``; worst hold at FF +8.1 ps in every mode (+26 ps at SS). The
flow's timing read ``func`` 0.9 ps lower.

The clocks check had not ended when this session had to land (its audit
runs a scene at a time), so the candidate has no clock-check verdict yet.
Its timing session had already written every register's clock latency
(``timing/MODE/CORNER/sta.tsv``, lines ``sink``): at SS the latest,
``u_scoreboard.ready[9]``, stands 46.3 ps after the mean of all sinks
(313.0 against 266.7 ps), and at FF 28.1 ps, against the bar of 52.6 ps.
The same lines of run 022's sign-off give 53.1 ps for
``u_scoreboard.ready[7]`` against a mean of 250.0 ps, the very figure its
clock check failed on, so these are the figures that the check reads; the
check's verdict still stands open.

The same final stage in the clean build of run 023 brought up to commit
c3a893e (``make grade-handoff``, which redid only the final stage and the
views) wrote the same final DEF (equal digest), and ``make
grade-own-checks`` on it passed every item: scan shift 11 of 11, reset
from X 10 of 10, placed figures 17 of 17 (bank 3 at 13.8 um; placed cells
98,492 reported without a bar), abstract 4 of 4, models 2 of 2, the
netlist equivalent to the patched RTL, parasitics and constraints 9 of 9,
chain file 12 of 12, pins 2 of 2 (615 pins equal to release 1.0's).

.. figure:: 024_grade_layout.png
   :width: 800

   The grade's candidate layout (commit c3a893e's settings), drawn by
   ``scripts/unit_picture.py`` as the README's picture: each cell has the
   colour of its top-level unit. Bank 3's logic (light green) keeps the
   rectangle of its placement region beside its SRAM.
