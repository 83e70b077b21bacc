011: each bank beside its SRAM, the cause and the tries
=======================================================

Release 1.0 (run 010) put the logic of all eight NRB banks in the west half,
away from SRAM pairs 4/5 and 6/7. This record holds the cause found on that
layout, the placement plans tried at global placement and, for the best,
through routing and the sign-off command's power, routing and slack checks,
and the timing of CI on a quiet machine. Every try ran on four threads,
but the placement stages of D70, D78 and B78 ran on three; the release run
(run 012), all on four, gave D78's layout exactly (same placed and routed
wire and flow slacks).

Release 1.0 rebuilt
-------------------

``make final`` on commit 036e661 (the release's build files, with the lock
copy) rebuilt run 010's layout: 96,622 placed cells, 810,440 um of routed
wire, flow setup +31.8 ps. The sign-off command's power, routing and slack
checks on it gave the recorded figures again: ``power_mw=65.922``,
``wire_length_um=8.1044e+05``, ``setup_slack_ns=0.030667``,
``hold_slack_ns=0.002825``.

The placed-figures script, extended for this job, on that layout::

  FAIL  u_bank0 place: ... 51.2 um from its SRAM's, at most 20 um; SRAM signal nets 40.5 um on average
  FAIL  u_bank1 place: ... 46.5 um ...; SRAM signal nets 48.0 um on average
  FAIL  u_bank2 place: ... 52.6 um ...; SRAM signal nets 26.5 um on average
  FAIL  u_bank3 place: ... 31.8 um ...; SRAM signal nets 25.4 um on average
  FAIL  u_bank4 place: ... 70.2 um ...; SRAM signal nets 16.1 um on average
  FAIL  u_bank5 place: ... 79.6 um ...; SRAM signal nets 17.0 um on average
  FAIL  u_bank6 place: ... 149.9 um ...; SRAM signal nets 31.6 um on average
  FAIL  u_bank7 place: ... 161.1 um ...; SRAM signal nets 35.8 um on average

Cause
-----

``scripts/unit_nets.py`` on run 010's final layout. Cells take their unit
as ``scripts/units.py`` assigns it (flops, SRAMs and clock gates by name,
other cells through the netlist); scan-in and scan-enable pins are left
out, since the chains are stitched after the first placement. Units by size
and centre, in um:

=================  ===============  ==========  ============  =============
Unit               Cells            Area        x             y
=================  ===============  ==========  ============  =============
each bank          3,838 to 4,283   558 to 610  20.7 to 62.3  26.2 to 117.7
``u_dispatch``     15,748           2,011.8     101.0         104.8
``u_ready_table``  16,325           2,128.1     162.6         102.4
``u_window``       13,331           1,760.5     138.8         23.7
``u_promote``      5,972            756.8       138.3         40.2
``u_recovery``     3,311            413.4       134.8         47.9
``u_scoreboard``   3,151            355.4       172.9         64.1
=================  ===============  ==========  ============  =============

Nets of bank 4 and bank 6 (their SRAMs at x = 124.2 and 174.2, y = 72.1)
to the units they share most with; the pull is the net count times the
distance between the two units' centres, as a quadratic wire model draws
a unit:

===========  =============================  ====  ======  =======
Bank         Other unit                     Nets  Wire    Pull x
===========  =============================  ====  ======  =======
``u_bank4``  ``u_bank5``                    428   8,911   +2,797
             ``u_bank3``                    184   6,951   +579
             ``u_dispatch``                 171   3,652   +7,738
             ``u_bank7``                    149   5,802   -5,215
             ``u_bank1``                    144   4,759   -4,719
             its SRAM                       96    1,596   +6,571
``u_bank6``  ``u_bank7``                    364   8,934   -3,874
             ``u_bank5``                    182   5,916   +5,623
             ``u_dispatch``                 172   4,372   +11,973
             ``u_bank4``                    120   4,880   +2,923
             its SRAM                       104   2,493   +14,852
===========  =============================  ====  ======  =======

What this shows:

* A bank's logic shares far more nets with the other banks (40 to 430 with
  each, 850 to 1,230 in all for these two) than with its own SRAM (about
  100). The promotion's pick and
  read crossbar and dispatch's bank choice take signals of several banks,
  and the cells at their edges count to the banks. The eight banks
  therefore draw each other into one cluster.
* Of an SRAM's 150 signal pins, 52 take the write data, address and enable
  from dispatch, 46 give read data to the promotion crossbar and 46 mask
  pins are tied high; only the read address and read enable come from the
  bank's own logic. The SRAM draws its bank weakly.
* The ready-time table shares 2,748 nets with dispatch and 1,363 with the
  scoreboard; dispatch holds it under the rename pins and the scoreboard
  east, by the LSU pins. With the window over the issue pins, the units
  with pins fill the north, south and east, and the bank cluster takes the
  west half, which has few pins.
* With its SRAMs free (an exploration, not a flow step), the placer drew
  them to the middle, between dispatch and promotion, at x = 97 to 133, and
  still left the banks in the west half.

Tries
-----

Each try changed only the placement stage (and the SRAM places in E, G and
their variants). Placed wire is the half-perimeter after detailed
placement; slack is the flow's setup at SS with estimated wires after
placement and, where routed, after extraction. The routed slacks of 1.0, S1,
S3 and S6 come from the final stage as it was before it read the
constraints again after the parasitics; those of D78, V1 and V2 from the
new one. Banks give the nearest and farthest bank's distance from its SRAM,
after detailed placement.

=====  =============================================================  ========  =====  ========  ======  ==========
Try    Plan                                                           Placed    Slack  Routed    Slack   Banks (um)
=====  =============================================================  ========  =====  ========  ======  ==========
1.0    density 0.60, no region (run 010 rebuilt)                      720,192   +50.3  810,440   +31.8   31.8-161.1
A      fences: banks, ready-time table north, window south, 0.60      978,809   +23.1                    8.1-14.1
B      fences: banks only, kept to the end, 0.60                      843,624   +41.9                    8.9-13.7
B2     fences holding only the banks' flops, 0.60                     907,938   +31.9                    17.3-29.8
E      SRAM pairs two by two in the west half, bank fences            910,675   +36.0                    8.7-12.8
E2     as E, fences holding only the flops                            831,961   +49.9                    4.7-24.1
G      SRAM pairs two by two in the middle, bank fences               852,935   -16.6                    10.1-13.5
G2     as G, fences holding only the flops                            917,266   +53.7                    6.2-24.5
S1     B, then fences off and placed again from there                 774,081   +48.9   861,016   +29.2   3.7-17.8
S2     as S1, placed again from the start places                      777,810   +43.9                    3.2-18.2
S3     G, then placed again                                           761,445   +10.3   871,238   +1.2    4.4-20.0
S5     E, then placed again                                           821,855   +49.6                    3.0-19.2
S6     as S1 with the SRAM row at y = 60                              772,970   +53.9   884,398   +30.6   3.0-15.8
D70    S1 at density 0.70                                             736,987   +46.4                    3.9-20.5
D78    S1 at density 0.78 (released)                                  713,495   +49.2   823,991   +20.3   3.1-17.3
B78    no region at density 0.78 (for comparison)                     658,308   +53.8                    21.8-117.2
V1     D78 with a scoreboard fence at the east edge                   744,181   +51.4   856,158   +27.5   4.3-25.4
V2     V1 at density 0.85                                             730,249   +56.4   850,165   +28.8   1.0-23.4
R78    D78 with routability-driven placement                                           828,607
K78    D78, the second placement without its own repair               722,564   +47.0                    1.1-20.2
=====  =============================================================  ========  =====  ========  ======  ==========

A control with each region as large as the core stopped at once, with no
room left for the other cells: the placer closes every region that holds
cells to all other cells, whatever its type. That explains A, B, B2, E2 and G2: a fence's free room is lost to
every other unit. A reads dispatch and the table flattened against the north
edge (their own wire up by 29,000 and 49,000 um); B2, E2 and G2 leave most
of each fence empty.

A sign-off run of S3's checks was started before S3's final layout was
written, and failed on the missing DEF; it was not repeated, since S3's
flow timing (+1.2 ps) had already ruled it out.

One more try gave the spare setup slack to power after the global-route
repair (the timing repair's power recovery, with a 40 ps margin); the
repair took itself back as it cost slack, and then 678 hold buffers were
needed, so it was stopped.

The sign-off command's power, routing and slack checks on the routed tries:

====  ========  ============  =========  ========
Try   Power mW  Wire um       Setup ps   Hold ps
====  ========  ============  =========  ========
1.0   65.922    810,440       +30.7      +2.8
S6    66.855    884,398       +23.4      +7.1
D78   66.104    823,991       +24.3      +7.0
====  ========  ============  =========  ========

Power of D78 against release 1.0 by cell kind (instance power of the
sign-off run, mW): logic 14.21 against 13.92, clock buffers 6.82 against
6.96, flops and clock gates 13.33 against 13.34, SRAM Liberty power 19.74
against 19.70, leakage 1.16 in both. The banks' longer nets to each other
and to the units around them outweigh the shorter group clock trees.

Decision
--------

D78 is released: fences for the banks only, placed again from there, at
density 0.78. It is the only plan that held every bank within 20 um of its
SRAM with placed wire under release 1.0's; its routed wire is 1.7% over and
its power 0.18 mW over, and both stand in ``signoff/pending``. Its worst
setup path is ``lsu_wake_tag[1]`` into ``u_scoreboard.ready[108]``, +24.3 ps
against release 1.0's +30.7 ps on the same kind of path: bank 7's fence
takes the east edge of the middle band, and the scoreboard settled at
x = 147 instead of 173. A scoreboard fence by the wakeup pins (V1) raised
the flow's worst setup from +20.3 to +27.5 ps (V1 was not run through the
sign-off command) but cost 4% more routed wire and pushed banks 4 to 7 past
20 um, so it was not kept.

The flow's final stage now reads the mode constraints again after the
parasitics. On D78 the flow read +20.3 ps on the path that the sign-off
command read at +26.3 ps, and +21.4 against +24.3 on the sign-off's worst.
The two pick the port budgets' reference pin in different sessions (both
corners loaded in the flow, one in the sign-off command).

CI on a quiet machine
---------------------

``.ci/run`` in a clean clone of commit 036e661 with an empty ``HOME``,
nothing else running, steps one after the other:

===========================================================  =======
Step                                                         Seconds
===========================================================  =======
pytest                                                       3
sign-off function checks (design, bench, coverage, mutants)  282
synthesis                                                    25
floorplan, scan flops, power grid                            5
global placement                                             24
chain stitching and detailed placement                       26
placement check                                              7
equivalence                                                  41
sign-off early check (constraint audit)                      807
all                                                          1,222
===========================================================  =======

It was over 20 minutes, so ``make ci`` now runs the function checks beside
the layout flow and the three checks of the placed design (``make -j 3``),
dropping none. Its time is in run 012.
