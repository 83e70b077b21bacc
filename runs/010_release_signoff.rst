010: release sign-off from a clean checkout
===========================================

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=4`` ran in a clean clone of commit
9111911 with an empty build folder. It built every stage to GDS and the
hand-off views, ran the sign-off command on the functional workload with
``--record`` and on scan shift, the drop analysis with its maps, and the
project's own checks. The command was also run with ``--release`` on the
same layout, beside the first run.

Flow. The flow's own timing after routing: +31.8 ps setup and +5.0 ps
hold at FF, 0 router violations, 13,932 um2 of cell area (52.2% of the core),
96,622 placed cells. All 11,078 scan flops have SE held at 1 in shift. The
SRAM clock pins arrive 12 ps before to 26 ps after their group's mean at SS.

Lines from the sign-off report (functional workload)::

  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        51 of 51 items passed
  PASS  clocks       30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
          note: not proved here, and so in need of the project's proof or assertion: ... at constraints/shift.sdc:32
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
          note: 41365 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 10 (all), 92 (control), 94 (control)
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        6 of 6 items passed
  figures: ... setup_slack_ns=0.030667 hold_slack_ns=0.002825 power_mw=65.922 synth_cells=85406 cell_area_um2=13017

Scan shift workload::

  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=25.003

.. list-table:: Worst slack from the sign-off timing, in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``
     - +30.7 (LSU wakeup tag to the scoreboard)
     - +173.8
     - +21.1
     - +3.2 (``ren_uop`` port to D1)
   * - ``shift``
     - +353.1
     - +642.6
     - +21.1
     - +5.8 (scan path in the window)
   * - ``capture``
     - +785.2
     - +1,132.5
     - +21.1
     - +2.8 (``reg_addr`` port to the register port)

.. list-table:: Power and static drop (make ir-maps repeats the command's figures layer by layer)
   :header-rows: 1

   * - Workload
     - Power
     - Of it, SRAMs
     - Drop VDD
     - Drop VSS
     - Drop at the least favourable bump offset (worse rail)
   * - ``func``
     - 65.9 mW
     - 31.7 mW
     - 1.48%
     - 1.28%
     - 2.26% (VSS)
   * - ``shift``
     - 25.0 mW
     - 2.7 mW
     - 0.61%
     - 0.59%
     - 0.96% (VSS)

Power of each stagger group's flops and SRAMs (``scripts/group_power.py``)::

  group  func flops  func SRAMs  shift flops  shift SRAMs   (mW)
  0           4.04        7.95         2.42         0.66
  1           2.94        7.92         2.23         0.67
  2           3.27        7.90         2.19         0.67
  3           3.02        7.93         2.10         0.66
  rest       20.95                    13.41               (logic, clock trees and ports)

The project's own checks on the same layout::

  scan shift (stitcher's chain list)  11 passed, 0 failed
    PASS  random SRAM clocks: no edge on the 16 clock pins of 8 SRAMs
    PASS  random stagger: at most 1,472 of 11,080 flops (13.3%) switched on one edge
    PASS  random chain order: 177,248 flop states over the last 16 shifts
  reset from unknown state            10 passed, 0 failed
    PASS  netlist reg_ack: known from cycle 7, reset released after cycle 40
  placed figures                      8 passed, 0 failed
    PASS  utilization: 52.2% of the 26,685 um2 core, 48% at the start, at most 60%
    PASS  group 0 share: 2,936 flops, 26.5% of 11,080 (groups 1 to 3: 25.5, 23.8, 24.1%)
    PASS  SLVT share: 9.5% of 96,614 cells
    PASS  placed cells: 96,622 (96,614 cells and 8 SRAMs) besides 3,372 taps, ceiling 100,000
  abstract                            4 passed, 0 failed
    PASS  signal pins: 613 ports of the interface: 35 east on M4, 225 north on M5, 228 south on M5, 125 west on M4
  timing models                       2 passed, 0 failed
    PASS  slow port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 1.2 ps apart
    PASS  fast port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 0.9 ps apart
  hand-off netlist                    equivalence: equivalent after 28 s (status 0)
  parasitics and constraints          9 passed, 0 failed
    PASS  fast parasitics: fps_fast.spef on 98,323 nets, none unmatched
  scan chain file                     12 passed, 0 failed

Drop maps of both workloads (``scripts/drop_map.py``, worst node of each
2 um bin over all layers, on a scale that ends at the 16.8 mV limit):

.. image:: 010_func.png
   :width: 640

.. image:: 010_shift.png
   :width: 640

The SRAM figures include the specification's 1.5 mW (0.2 mW in shift) on
top of each SRAM's Liberty power. The least favourable bump offset is
(30, 14) um, which leaves three pads of each rail over the die instead of
four; its figures come from the project's drop analysis, not from the
command. The analysis gives the command's own worst drop to within 0.01
percentage points.

How the run went. ``make signoff`` built every stage and the views, ran
both sign-off runs, and then hung in ``make ir-maps``: the drop analysis
runs in OpenROAD's graphical mode for its heat maps, and that session stayed
open after its first analysis had written its maps. The step was stopped,
the script got an ``exit`` (commit f5ecfa6), and ``make ir-maps`` and
``make own-checks`` were run in the same build folder from commit f5ecfa6,
whose RTL, constraints, flow, testbench and sign-off configuration are
those of 9111911 (only ``tools/README.rst`` differs among the build's
inputs' folders). The stage stamps showed every stage up to date, so nothing
was rebuilt. The own checks had also run once beside the sign-off run, with
the same results. The command was run a second time on the same layout with
``--release``::

  SIGNOFF PASS fps-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed

Two earlier starts of this run were stopped before their sign-off ended.
The first, at commit 84458c6, was stopped when run 009 showed the
SRAM clock gates moved by timing repair. The second, at commit b09a638, was
stopped when its scan shift simulation counted 11,072 flops, the same as
before the gates, which showed that synthesis had dropped the eight enable
observe flops (kept since 9111911; run 010 counts 11,080). The same check run
on run 004's ungated netlist failed as it must: 23,520 rising SRAM clock
edges during shift.

CI with PyPI refused. ``.ci/run`` ran once in a clean clone of commit c66318d
with ``HOME`` empty and pip pointed at an address that serves nothing: pip
failed, the script installed python3-pytest from the system's packages, and
``make ci`` passed (41 tests and 1 expected failure, the function checks,
placement, the floorplan check, equivalence in 65 s, the early check) in
32 minutes on a machine busy with two sign-off runs.

Not checked here: the capture protocol is not simulated, and
``fps_physical.v`` of the hand-off is written but read by no check.
