012: release 1.1 sign-off from a clean checkout
===============================================

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=4`` ran in a clean clone of commit
2745cc9 with an empty build folder. It built every stage to GDS and the
hand-off views, ran the sign-off command on the functional workload with
``--record`` and on scan shift, the drop analysis with its maps, and the
project's own checks. It took 7,621 s in all (2 h 7 min; the sign-off command on the functional
workload alone 80 min). The layout equals try D78
of run 011 (same placed wire, routed wire and flow slacks). ``--release``
was not run: its bars allow nothing open, and two goals are open. A CI run
of the same commit went beside it (below).

Flow. Placed wire 713,495 um after detailed placement; global routing used
26.0% of its tracks with no overflow left; 0 router violations; routed wire
823,991 um; flow setup +20.3 ps and hold +7.2 ps at FF. The SRAM clock pins
arrive 15.8 ps before to 4.5 ps after their group's mean at SS (release
1.0: 12 ps before to 26 ps after). All 11,078 scan flops have SE held at 1
in shift. The hand-off abstract's pins have the same names, layers and
places as release 1.0's: the 615 pins of the final DEF (613 signal pins and
two supply nets) equal those of run 010's layout, rebuilt in run 011.

Lines from the sign-off report (functional workload)::

  SIGNOFF OPEN fps-func (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        51 of 51 items passed
  PASS  clocks       30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
          note: 49237 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 10 (all), 92 (control), 94 (control)
  OPEN  goals        6 of 8 items passed, 0 s
          fail power_mw: 66.104 (at most 65.92) [open: ...]
          fail wire_length_um: 8.2399e+05 (at most 8.1044e+05) [open: ...]
  figures: ... cell_area_um2=13024 wire_length_um=8.2399e+05 power_mw=66.104 setup_slack_ns=0.024331 hold_slack_ns=0.007019

Every other check (lock, size, design, placement, structure, grid, equiv,
crossings, macros, rtl, bench, coverage, parasitics, corners, gatesim,
constrained, exceptions, sdc) passed. The DRC deck's judged rules pass; its
note counts 15 rules that stock blocks also break (release 1.0: 14), which
the command does not judge.

Scan shift workload::

  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=25.772

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Release 1.1 (run 012)
   * - Functional power
     - 65.92 mW
     - 66.10 mW (goal missed, open)
   * - Scan-shift power
     - 25.00 mW
     - 25.77 mW
   * - Routed wire
     - 810,441 um
     - 823,991 um (goal missed, open)
   * - Placed wire (detailed placement)
     - 720,192 um
     - 713,495 um
   * - Bank centre to its SRAM's centre
     - 31.8 to 161.1 um
     - 3.1 to 17.6 um (limit 20)
   * - Mean half-perimeter of an SRAM's signal nets
     - 16.1 to 48.0 um
     - 19.4 to 48.3 um
   * - WNS, TNS at SS in ``func``
     - +30.7 ps, 0
     - +24.3 ps, 0 (``lsu_wake_tag[1]`` to ``u_scoreboard.ready[108]``)
   * - WNS at SS in ``shift`` and ``capture`` (TNS 0)
     - +353 ps, +785 ps
     - +347.0 ps (``scan_phase[1]`` output), +793.3 ps
   * - Worst hold at FF: ``func``, ``shift``, ``capture``
     - +3.2, +5.8, +2.8 ps
     - +7.0, +7.0, +7.0 ps (``u_dispatch.d2_uop[187]`` to the SI of
       ``d2_uop[183]``)
   * - Global-route overflow
     - 0
     - 0
   * - Static drop ``func``, VDD and VSS
     - 1.48%, 1.28%
     - 1.28%, 1.37%
   * - Static drop ``shift``, VDD and VSS
     - 0.61%, 0.59%
     - 0.60%, 0.61%
   * - Drop at the least favourable bump offset, ``func``, worse rail
     - 2.26% (VSS)
     - 2.11% (VSS), project's analysis
   * - Placed cells
     - 96,622
     - 96,622 (the same count; 11,056 buffer, hold and clock cells
       against 10,819)
   * - Cell area (sign-off)
     - 13,017 um2
     - 13,024 um2
   * - SLVT share
     - 9.5%
     - 9.2%

The worst setup path. The scoreboard's ready bits take the LSU wakeup tags
from the east edge with 35% of the cycle left by the port budget. Bank 7's
region now takes the east edge of the middle band, and the scoreboard
settled 26 um west of its release 1.0 place. A scoreboard region by the
wakeup pins raised the flow's worst setup by 7 ps (not run through the
sign-off command) but cost 4% more routed wire and pushed banks 4 to 7 past
the 20 um limit (run 011, try V1), so the path stays at +24.3 ps.

Flow and sign-off timing
------------------------

The final stage now reads each mode's constraints again after the
parasitics; ``make mode-timing`` (added after this run, commit c554dec, and
run on this layout) times each mode at each corner in a session of its
own. Worst setup and hold in ps, outputs included:

=============  ===========  ============  ==========
Mode, corner   Final stage  Mode session  Sign-off
=============  ===========  ============  ==========
func SS        +20.3        +19.1         +24.3
func FF        +168.2       +168.5        +169.2
shift SS       +74.5        +344.5        +347.0
shift FF       +230.2       +400.1        +401.5
capture SS     +755.3       +753.7        +793.3
capture FF     +1,124.3     +1,124.3      +1,126.3
hold SS        +24.5        +24.5         +24.1
hold FF        +7.2         +7.2          +7.0
=============  ===========  ============  ==========

The final stage loads every mode at both corners, and the port budgets'
reference pin is picked from the arrivals of all of them; in shift, where
``clk`` reaches only the phase counter, that pin is far from the mean of
shift's own ``clk`` registers, so the final stage's shift figures are off
by up to 272 ps. One mode at one corner a session agrees within 0.2 to
5.2 ps everywhere but capture at SS, where the ``scan_en`` input into the
scan flops' enables reads 40 ps worse in the flow; that cause is not found.

CI
--

``.ci/run`` of commit 2745cc9 in a clean clone with an empty ``HOME``, while
this run went on beside it (not a quiet machine): 977 s, passed. The
placement check ended at 169 s, the function checks at 345 s, and the early
check, which started once placement ended, at 977 s. On a quiet machine the
steps one after the other took 1,222 s (run 011).

Drop analysis and own checks
----------------------------

``make ir-maps`` (the project's layer-by-layer drop analysis) gave 1.29% and
1.38% in ``func`` and 0.60% and 0.61% in ``shift``, within 0.01 percentage
points of the command's own figures. At the least favourable bump offset,
(30, 14) um with three pads of each rail over the die: 1.74% (VDD) and
2.11% (VSS) in ``func``, 0.80% and 0.90% in ``shift``, under the 2.4%
limit. Power by stagger group (``scripts/group_power.py``), flops and SRAMs
in mW: ``func`` 4.04 and 7.97, 2.95 and 7.93, 3.27 and 7.91, 3.02 and 7.94,
with 21.07 in logic, clock trees and ports; ``shift`` 2.44, 2.32, 2.20 and
2.08 for the flops, 0.67 for each group's SRAMs, 14.05 in the rest.

Drop maps of both workloads on the worse rail, VSS (``scripts/drop_map.py``,
worst node of each 2 um bin over all layers, on a scale that ends at the
16.8 mV limit):

.. image:: 012_func.png
   :width: 640

.. image:: 012_shift.png
   :width: 640

The project's own checks (``make own-checks``), on this layout::

  scan shift (stitcher's chain list)    11 passed, 0 failed
    PASS  random stagger: at most 1,472 of 11,080 flops (13.3%) switched on one edge
    PASS  random SRAM clocks: no edge on the 16 clock pins of 8 SRAMs
  reset from X (RTL and netlist)        10 passed, 0 failed
  placed figures                        16 passed, 0 failed
    PASS  u_bank4 place: 17.6 um from its SRAM's centre (3,918 cells at (108.5, 64.3)), SRAM signal nets 21.8 um on average
    PASS  SLVT share: 9.2% of 96,614 cells
  abstract                              4 passed, 0 failed
    PASS  signal pins: 613 ports of the interface: 35 east on M4, 225 north on M5, 228 south on M5, 125 west on M4
    PASS  supply pins: VDD 22 on M8, 33 on M9; VSS 23 on M8, 34 on M9
  timing models                         2 passed, 0 failed
    PASS  slow port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 1.0 ps apart
    PASS  fast port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 0.6 ps apart
  hand-off netlist                      equivalence: equivalent after 34 s (status 0)
  parasitics and constraints            9 passed, 0 failed
    PASS  fast parasitics: fps_fast.spef on 98,327 nets, none unmatched
  scan chain file                       12 passed, 0 failed

The pictures ``doc/layout.png`` and ``doc/floorplan.png`` are drawn from this
layout by ``scripts/unit_picture.py``; ``runs/signoff.csv`` holds the
figures that this run recorded.
