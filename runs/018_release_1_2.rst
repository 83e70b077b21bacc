018: release 1.2, base and ECO 1
================================

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=3`` ran in a clean clone of
commit 21562b6 with an empty build folder. Against run 016's commit it
adds the route stage's slew and load repair on the global routes (6e0bb2e)
and a ``signoff/pending`` without the electrical rows. The flow took 25
minutes to both hand-offs; the two functional sign-off runs took 2 h 23
min and 2 h 24 min side by side, most of it in the clock audit, and the
separate ``--release`` run on ECO 1 shared the machine with them for their
last 40 minutes.

Every stage up to the clock tree wrote the same files as run 016's (equal
digests of the placed DEF and the tree stage's database), and the routed
and final DEFs are equal to run 017's, whose slack and electrical figures
this run repeats.

Verdicts::

  SIGNOFF OPEN fps-func (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fps_eco1-func: 29 passed;
    not applicable: antenna, rebuilt, levels, faults, record

The base's four open goals are those that ``signoff/pending`` lists::

  OPEN  goals        10 of 14 items passed
        fail power_mw: 66.228 (at most 65.92)
        fail wire_length_um: 8.3361e+05 (at most 8.1044e+05)
        fail setup_slack_shift_SS_ns: 0.326 (at least 0.344)
        fail setup_slack_capture_SS_ns: 0.77319 (at least 0.7903)

ECO 1's configuration passed every check, its own goals among them::

  PASS  frozen       8 of 8 items passed
  PASS  goals        11 of 11 items passed

The separate ``--release`` run on ECO 1's configuration ran on the same
build in the same clone (``signoff run signoff/fps_eco1.toml -D build=build
-D eco=build/eco1 --release -j 3``, beside the two chains for their last 40
minutes, 8,151 s in all) and passed under the release bars, the record of
``runs/signoff.csv`` among them::

  PASS  record       21 of 21 items passed
  SIGNOFF PASS fps_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, faults

Base, before and after
----------------------

Run 012 is release 1.1. Timing is the sign-off command's, ps.

===============================  =======================  ==================================
Figure                           Run 012                  Run 018
===============================  =======================  ==================================
Spare islands, cells, area       none                     32, 480, 44.8 um2
Farthest cell from an island     (none)                   20.9 um
Placed wire (um)                 713,495                  724,842 (as run 016)
Routed wire (um)                 823,991                  833,606
Cell area (um2)                  13,024                   13,188
Functional power (mW)            66.10                    66.23
Setup func / shift / capture SS  +24.3 / +347.0 / +793.3  +29.9 / +326.0 / +773.2
TNS in every mode (ns)           0                        0
Hold at FF, every mode           +7.0                     +7.0
Global-route overflow            0                        0
IR func VDD / VSS (%)            1.28 / 1.37              1.29 / 1.56
Slew pins over the limit         0                        0
DRC judged markers               0                        0 (49,242 in unjudged stock rules)
===============================  =======================  ==================================

Setup in ``func`` improved and hold at FF held. Setup in ``shift`` is 21.0
ps under release 1.1's, on ``scan_phase[1]``'s output, which release 1.1
had repaired against a wrong budget (runs 014 and 015). Setup in
``capture`` is 20.1 ps under, on the ``scan_en`` input through the
twelve-level tree of inverters that placement's repair builds: the same
cells as in run 016, with 4 fF more on the net from rebuffer305 to
rebuffer304 after the route stage's repair was legalized and routed again
(run 017). Both are listed in ``signoff/pending`` as explained moves; run
019 tries a shallower ``scan_en`` tree for a later release. Power and
routed wire stay over release 1.0's and stand in ``signoff/pending`` with
these figures.

ECO 1 against its base
----------------------

===============================  =======================  =======================
Figure                           Base                     ECO 1
===============================  =======================  =======================
Cells added, removed, resized    -                        0, 0, 0
Cells moved                      -                        0
Nets rerouted                    -                        23 (8 new, 15 rerouted)
Setup func / shift / capture SS  +29.9 / +326.0 / +773.2  +28.9 / +326.0 / +773.5
Hold at FF, every mode           +7.0                     +7.0
Hold capture SS                  +22.2                    +22.6
Functional power (mW)            66.23                    66.25
Routed wire (um)                 833,606                  833,989
IR func VDD / VSS (%)            1.29 / 1.56              1.29 / 1.57
===============================  =======================  =======================

The ECO stage's comparison listed the 8 new nets, the 4 ``ren_valid`` nets
after their buffers, the stall flop's old input net (``_029289_``), 7
island tie nets and 3 neighbours that the router moved while it cleared the
new wires' spacing (``_010436_``, ``_049776_`` and ``_051077_``, none of
them a clock net). The frozen
check passed every item (ports, clock tree, base layers, pins, pin order,
outline, M8, M9).

The one setup figure that moved, ``func`` at SS by 1.0 ps, is the same
three input paths from ``lsu_wake_tag`` in both layouts, with equal cells
and delays: their input budget counts from the register nearest the mean
clock arrival, which the ECO's wires moved from
``u_dispatch.d3_uop[133]`` (0.3004 ns) to ``u_bank3.age[128]`` (0.3014 ns).

The ``ren_valid`` setup arcs of the ECO's timing models rose by 123 to 224
ps at SS and 65 to 118 ps at FF, and their hold arcs fell by 3 to 23 ps
(``scripts/port_arcs.py`` on the two sets of hand-off models); every other
arc moved by 3.1 ps at most.

Scan shift, drop analysis and own checks
----------------------------------------

The scan-shift workload passed power and IR on both layouts: 25.57 mW,
with 0.57% (VDD) and 0.61% (VSS) of drop (release 1.1: 25.77 mW, 0.60% and
0.61%).

Every own check passed on both layouts, the same counts as in run 016::

  scan shift: 11 and 12 passed (16 chains, 11,078 flops; random stagger at most
    13.3% of the flops on one edge, 3.2% with zeros)
  reset from X: 10 passed (RTL and netlist; the ECO's against the patched copy)
  placed figures: 18 passed (banks 2.2 to 19.3 um from their SRAMs; spare reach 20.9 um;
    utilization 52.9%; SLVT 9.1%; 99,076 placed cells against the ceiling of 100,000)
  views: abstract 4, models 2 (port arcs within 1.1 ps of flat timing),
    netlist equivalent to the (patched) RTL, parasitics 9, pins against release 1.0's 2

The project's drop analysis of the base gave 1.29% (VDD) and 1.57% (VSS)
in ``func`` and 0.57% and 0.61% in ``shift``; at the least favourable bump
offset 1.81% and 2.16% in ``func`` (release 1.1: 2.11%) and 0.80% and
0.90% in ``shift``. ``make signoff`` exited 0 after 12,045 s.

The flow's own final timing read ``capture`` at SS as +752.4 ps, 20.8 ps
worse than sign-off. After the records were committed (67b9a4d),
``.ci/run`` in a clean clone with an empty ``HOME`` exited 0 after 701 s.
