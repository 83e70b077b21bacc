016: release 1.2 candidate, base and ECO 1
==========================================

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=3`` ran in a clean clone of
commit 0a0b188 with an empty build folder. It built the base (spare
islands, port budgets of run 014, the route stage's hold margin of run 015)
and ECO 1 on its routed database, both sets of hand-off views, and then ran
the base's and the ECO's sign-off chains side by side. The flow took 37
minutes and the two functional sign-off runs 2 h 11 min each, most of it in
the clock audit.

Verdicts::

  SIGNOFF FAIL fps-func (not signed off): 26 passed; failed: electrical; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL fps_eco1-func (not signed off): 28 passed; failed: electrical;
    not applicable: antenna, rebuilt, levels, faults, record

Both fail on the same five pins at SS in every mode, none of them on a net
that the ECO touched::

  FAIL  electrical   16 of 19 items passed
        slew/func/SS: 5 pins over; worst u_clock_ctrl.u_gate3.u_icg/ENA 0.3773 ns (at most 0.32),
        _122026_/A 0.3681 ns (at most 0.32)
        u_clock_ctrl.u_gate2.u_icg/ENA 0.3323, _108071_/Y 0.3681, _108070_/Y 0.3233

These are the enable nets of two root clock gates, driven from the phase
counter in the west. The flow repairs slew only at placement. In release
1.1 the tree stage's timing repair, steered by the wrong ``scan_phase``
budget (run 014), had sized this logic; with the right budget it has over
300 ps of slack and nothing sized it, and its wires, longer once routed,
broke the 320 ps limit. Run 013's base, built before the budget fix, passed
the same check (19 of 19). ``flow/route.tcl`` now repairs slew and load on
the global routes before timing (commit after 0a0b188); that commit has
not been through the sign-off command.

The separate ``--release`` run on the ECO's configuration was started
beside the two chains, stopped once when memory ran short (three runs
need more than the 47 GB), started again and stopped after 52 minutes
so as not to hold up the two chains; the checks it finished passed under
the release bars (lock, size, structure, placement, design, grid, equiv,
lvs, macros, frozen, rtl, crossings). It is to be run again.

Base, before and after
----------------------

Run 012 is release 1.1. Timing is the sign-off command's, ps.

===============================  =======================  ==================================
Figure                           Run 012                  Run 016
===============================  =======================  ==================================
Spare islands, cells, area       none                     32, 480, 44.8 um2
Farthest cell from an island     (none)                   20.9 um
Placed wire (um)                 713,495                  724,842
Routed wire (um)                 823,991                  832,720
Cell area (um2)                  13,024                   13,204
Functional power (mW)            66.10                    66.32
Setup func / shift / capture SS  +24.3 / +347.0 / +793.3  +32.4 / +326.2 / +809.4
TNS in every mode (ns)           0                        0
Hold at FF, every mode           +7.0                     +6.9
Global-route overflow            0                        0
IR func VDD / VSS (%)            1.28 / 1.37              1.29 / 1.56
DRC judged markers               0                        0 (48,298 in unjudged stock rules)
===============================  =======================  ==================================

Setup in ``shift`` moved 20.8 ps, more than the target's 3 ps. The path is
``scan_phase[1]``'s output from the phase counter, which release 1.1 had
repaired against a wrong budget (runs 014 and 015); ``signoff/pending``
lists the goal with that cause. Hold at FF and setup in ``func`` and
``capture`` are within the target. Power and routed wire stay over release
1.0's and stand in ``signoff/pending`` with these figures.

ECO 1 against its base
----------------------

===============================  =======================  =======================
Figure                           Base                     ECO 1
===============================  =======================  =======================
Cells added, removed, resized    -                        0, 0, 0
Cells moved                      -                        0
Nets rerouted                    -                        21 (8 new, 13 rerouted)
Setup func / shift / capture SS  +32.4 / +326.2 / +809.4  +32.3 / +326.2 / +808.6
Hold at FF, every mode           +6.9                     +6.9
Hold capture SS                  +23.1                    +22.6
Functional power (mW)            66.32                    66.35
Routed wire (um)                 832,720                  833,101
IR func VDD / VSS (%)            1.29 / 1.56              1.29 / 1.57
===============================  =======================  =======================

The router moved one neighbour beyond the 20 nets whose pins changed
(``_024416_``). The frozen check passed every item (ports, clock tree, base
layers, pins, pin order, outline, M8, M9). Equivalence with the patched
synthesis, the proof against the patched RTL, gatesim of the patched bench
on both netlists (24 of 24), coverage and mutants passed.

The ``ren_valid`` setup arcs of the ECO's timing models rose by 125 to 212
ps at SS and 67 to 110 ps at FF, and their hold arcs fell by 3 to 9 ps
(``scripts/port_arcs.py`` on the two sets of hand-off models); every other
arc moved by 4.7 ps at most.

Scan shift, drop analysis and own checks
----------------------------------------

The scan-shift workload passed power and IR on both layouts: 25.60 mW for
the base and 25.61 mW for ECO 1, with 0.57% (VDD) and 0.61% (VSS) of drop
(release 1.1: 25.77 mW, 0.60% and 0.61%).

Every own check passed on ECO 1's layout::

  scan shift: 11 passed (16 chains, 11,078 flops; random stagger at most 13.3% of the flops on one edge)
  reset from X: 10 passed (RTL of the patched copy and the ECO's netlist)
  placed figures: 18 passed (banks 2.2 to 19.3 um from their SRAMs; spare reach 20.9 um;
    SLVT 9.1%; 99,111 placed cells against the ceiling of 100,000)
  views: abstract 4, models 2, netlist against the patched RTL (equivalent), parasitics 9,
    scan file 12, pins against release 1.0's 2 (615 pins, same names, layers and rectangles)

The same own checks passed on the base's layout (scan shift 12, reset
from X 10, placed figures 18, abstract 4, models 2, netlist equivalent to
the RTL, parasitics 9, pins 2). The project's drop analysis of the base
gave 1.29% (VDD) and 1.57% (VSS) in ``func`` and 0.57% and 0.61% in
``shift``; at the least favourable bump offset 1.81% and 2.17% in ``func``
(release 1.1: 2.11%) and 0.81% and 0.90% in ``shift``. The whole run took
11,436 s and exited 2, from the two electrical failures alone.
