022: closing the 950 MHz grade, attempts 1 to 3
================================================

Each attempt takes a cause that run 021 (the trial) found and puts its fix
into the flow as a grade setting (``GRADE_SETTINGS`` in the Makefile; the
850 MHz part sets none of them and rebuilds unchanged, runs 020 and 023).
Timing is the flow's, one mode at one corner a session on the extracted
final layout (``flow/mode_timing.tcl``), unless a line names the sign-off
command.

Attempt 1: a later clock at the capture registers of the late inputs
--------------------------------------------------------------------

Cause (run 021): every failing endpoint after the tree is an LSU wakeup or
writeback input path whose capture register is clocked about 16 ps before
the budget's reference register, with some 28 ps of derate on the insertion
delay on top.

Fix: ``flow/input_skew.tcl``, sourced by the tree stage ahead of timing
repair (``FPS_INPUT_SKEW="BUFx4f_ASAP7_75t_L 2 10"``): each register whose
worst func path at SS from ``lsu_wake_*``, ``lsu_cancel`` or ``wb_*`` has
less than 10 ps gets two BUFx4f in front of its clock pin, shared by the
registers of its leaf net; the buffers and their nets are kept from later
repair. On run 021's placement (scratch build from its placed database):

* 289 registers on 32 leaf nets, 64 buffers; the tree stage before repair
  went from -49.6 ps (TNS -6.52 ns) to -17.3 ps (TNS -0.20 ns), and after
  repair to +0.4 ps (hold at FF +6.0 ps).
* Global routes after repair: -2.4 ps (hold +8.2 ps); routed with no
  violation.
* Final layout: func at SS -1.77 ps, hold at FF +6.68 ps in every mode;
  shift +265.2 ps, capture +938.3 ps at SS.
* The sign-off command's slack and electrical checks on it: setup func SS
  -0.725 ps at one of 22,623 endpoints (``lsu_wake_tag[2]`` to
  ``u_promote.p3_mark1_q[10]``), electrical 19 of 19. The path carries two
  hold buffers (the later clock raises the hold need of input paths, whose
  minimum delay is zero) and an RVT OR5x1 of 75 ps.

A repair setting tried beside it on the same placement (``FPS_OPT_CONFIG``
in the tree stage: more area allowed for each share of the period, at the
repair's high effort) resized 90,000 cells and stood at -73.9 ps in its own table after six
rows, worse than without it; it was stopped and is not used. The hook
stays in the tree stage, unset.

Hold cost at FF: hold stays at +6.7 ps, since the route stage's hold repair
pays for it; two hold buffers on the worst LSU path cost it about 60 ps at
SS.

Attempt 2: SLVT twins on the routed layout
------------------------------------------

Cause: the last misses are a few ps on paths that still hold RVT and LVT
cells, and the route stage's repair works on estimates.

Fix: ``flow/vt_eco.tcl``, a scripted stage before the final one
(``FPS_VT_ECO="5 5"``): on the extraction of the routed layout, func at SS
alone, each cell of a path under 5 ps takes its SLVT twin (same footprint
and pins, so no wire changes), hold buffers and SLVT cells excepted; then
func and capture at FF take back any swap on a hold path under 5 ps. The
final stage applies the list as it reads the routed database. On attempt
1's layout: 26 swaps, func at SS -1.77 to +4.72 ps, hold at FF +6.68 ps
kept, none taken back; SLVT 9.8% of cells.

The grade's own checks on that layout (commit fbe6804, clean clone) passed
but for two items: ``pin shapes`` (539 of 613 signal pins away from release
1.0's shapes) and ``u_bank3 place`` (20.7 um from its SRAM, limit 20). The
first is attempt 3; the second is run 023. An LVS failure in a sign-off run
on it came from starting the run before the merged GDS was written again
(the run was stopped; ``make signoff`` orders the two).

Attempt 3: release 1.0's pins
-----------------------------

Cause: the pin placer orders pins by the netlist, so the grade's own netlist
got other places, while the grade must keep release 1.0's pins.

Fix: ``FPS_PINS=signoff/pins_release_1_0.txt``: the floorplan puts each of
the 613 signal pins back on its release 1.0 shape after the pin placer.
Commit 391a919, clean clone, ``make grade-handoff``:

.. list-table::
   :header-rows: 1

   * - Stage (func at SS unless named)
     - Setup (ps)
     - Hold at FF (ps)
   * - detailed placement (ideal clocks)
     - -9.4 (TNS -0.15 ns)
     - 
   * - tree, after repair
     - +3.2
     - +5.1
   * - global routes, after repair
     - +13.0
     - +8.1
   * - final, before the swaps
     - +2.9
     - 
   * - final, 4 swaps (func / shift / capture)
     - +3.17 / +271.8 / +852.3
     - +6.71 in every mode

Routed with no violation; 98,895 cells (SLVT 10.1%), 14,148 um2 of cells
(53.0% of the core); global-route wire 1,071,507 um. Clock latency at SS:
group means 243.9 to 252.9 ps, registers 233.8 to 303.3 ps, the latest
being the delayed capture registers.

The grade's own checks on it: ``pin shapes`` and ``pin names`` passed (615
pins with the same direction, use, layers and rectangles as release 1.0's),
and every other item passed but ``u_bank3 place`` (21.6 um, limit 20).

The sign-off command on this layout (``signoff run signoff/fps950.toml -D
grade=build/grade950 -j 3 --record``, commit 391a919):

* SIGNOFF FAIL: 27 checks passed, ``clocks`` failed on one item
  (``port_skew/func/SS/clk``: ``u_scoreboard.ready[7]`` 53.1 ps after the
  port registers' mean, bar 52.6 ps; run 024).
* Slack 51 of 51: setup at SS +3 ps in ``func``, +272 ps in ``shift``,
  +887 ps in ``capture``; hold at FF +6 ps in ``func``, +5 ps in ``shift``
  and ``capture``.
* Power 75.01 mW in ``func`` (leakage 1.18 mW, SRAMs 35.32 mW with the
  grade's 1.68 mW each), workload 2,526 ns, energy 189.47 nJ against the
  goal of 196.44 nJ (ECO 1: 187.09 nJ); IR 1.72% (the command's); routed
  wire 840,882 um; clock latency 254 ps, skew 67 ps.
* Bench 16 of 16 at the grade's period, gatesim 24 of 24, equiv, rtl,
  crossings, lvs, drc, sdc 33 of 33, constrained 26 of 26, exceptions 3
  of 3, goals 7 of 7.

Its drop analysis (``make ir-maps`` on its two power runs): ``func`` 1.64%
(VDD) and 1.73% (VSS) at the bumps as given, 2.01% and 2.45% at the least
favourable offset, over the 2.4% limit (run 023 mends it); ``shift``
0.53% (VDD). Shift power 25.88 mW, IR 0.57% (the command's).
