031: release 1.6, FMA predictions that the ports can serve
==========================================================

Run 030 found that long FMA chains (``test=late_fmas``) collapse at window
depths 12 and 16 because dispatch predicts picks that the two FMA ports and
their writeback slots cannot serve, and that a simulation model of
predictions that count this capacity repairs them. Commit 794915a builds it
in D4: a calendar of the FMA issues and writebacks predicted for the cycles
up to ``now + 63``, two bits a cycle (none, one, two or more), shifted down
each cycle, and a move of each FMA by up to three cycles to the first cycle
with an issue slot and, its latency later, a writeback slot left. The lanes
of one group do not see each other's moves, and an FMA ready more than 60
cycles ahead is not moved. The reads index copies of the arrays shifted by
one step each, so no adder stands in front of the 64-to-1 selects (a
first form with an adder on the index was stopped during placement, before
its timing was read, and replaced by this one).

Function
--------

The reference model (0c5a850) moves FMAs by the specification's text; six
new model tests fail on the earlier model. Its rewritten vectors (39 of 175
FMAs moved) pass the testbench's latency test on the RTL, which failed on
the old vectors. ``late_fmas`` joins the second bench run of the design
description. ``make bench-depths`` at seed 1, on 85dff5b:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5, depth 12 / 24
     - Release 1.6, depth 12 / 24
   * - ``one_chain``, ``four_chains``
     - 750 / 750, 3,000 / 3,000
     - 750 / 750, 3,000 / 3,000
   * - ``missed_loads``
     - 8,380 / 9,019 (7.6%)
     - 8,380 / 9,097 (8.6%)
   * - ``late_loads``
     - 8,269 / 9,034 (9.3%)
     - 8,292 / 9,051 (9.2%)
   * - ``slow_data``
     - 8,303 / 9,052 (9.0%)
     - 8,303 / 9,081 (9.4%)
   * - ``late_fmas``
     - 903 / 5,007
     - 5,002 / 5,002

In the depth-12 run of ``late_fmas`` no op was refiled and the window was
never full. ``test=random`` (seed 1) issued 4,564 ops by cycle 4,437 at
depth 12 and 6,347 at depth 24, against 4,542 and 6,126 with release 1.5's
RTL and the same testbench, so mixed traffic keeps its gap, which comes
mostly from loads. The sign-off bench passed every run of the design description at depth
12.

Layout
------

A clean clone of 794915a with an empty build folder, ``make final handoff
NUM_THREADS=8``, 41 min 52 s. The final stage's threshold swaps took the one
path under 5 ps from +4.13 to +5.33 ps at SS with three cells, none taken
back for hold. The worst path is again ``lsu_wake_tag`` into a window
ready bit. Synthesis's own estimate put the ready table's passed flags behind
the new D4 move at -220 ps, as pessimistic as its -266 ps on window paths
in release 1.5; after placement no dispatch path is near the worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs 028, 029)
     - Release 1.6
   * - Synthesis cells (registers)
     - 110,084
     - 112,910 (15,888)
   * - Flow setup, ``func`` SS: detailed placement / after the tree /
       after routing / final (ps)
     - +20.7 / -13.4 / -9.7 / -0.83
     - +22.1 / +4.1 / +7.6 / +5.9
   * - Flow setup, ``shift`` / ``capture`` SS, final (ps)
     - +176.4 / +790.2
     - +262.5 / +993.8
   * - Flow hold at FF, every mode, final (ps)
     - +6.9
     - +6.8
   * - Global-route wire (um), overflow
     - 1,361,935, none
     - 1,339,806, none
   * - Routed wire (um), router violations
     - 1,085,436, none
     - 1,061,365, none
   * - Placed cells, utilization
     - 130,013, 69.3%
     - 133,798, 71.3%
   * - SLVT share
     - 10.3%
     - 12.5%
   * - Banks over 20 um from their SRAMs
     - 2, 5 (22.6, 25.7 um)
     - 3, 5 (20.1, 20.1 um)

The hand-off timing models now agree with flat timing within 1.8 ps on
every port at both corners (``make check-models``), where release 1.5's
missed by 4.4 to 6.5 ps on ``ren_uop[55]`` and ``[56]``; that row is off the
pending list. Its cause was not found, so a later layout can bring it back.

Sign-off
--------

The folder, brought to 85dff5b (model, vectors, documents and design
description; no layout input changed, and no stage was redone), was signed
off with ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8``.

It took 2 h 49 min 18 s with the drop maps (the shift constraint
audit at SS ran on one thread for most of it) and ended with exit status 2
on the own checks' listed items: placed cells, utilization and banks 3 and
5 (``signoff/pending``). An excerpt::

  PASS  bench        16 of 16 items passed, 580 s
  PASS  mutants      2 of 2 items passed, 3590 s
  PASS  slack        51 of 51 items passed, 2481 s
  PASS  drc          3 of 3 items passed, 3149 s
  PASS  clocks       30 of 30 items passed, 9136 s
  PASS  sdc          33 of 33 items passed, 9137 s
  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 028)
     - Release 1.6
   * - Setup, ``func`` SS / FF (ps)
     - +5.2 / +141.9
     - +10.0 / +147.5
   * - Hold SS / FF, every mode (ps)
     - +20.6 / +6.3
     - +21.2 / +6.4
   * - Setup, ``shift`` / ``capture`` SS (ps)
     - +388.8 / +822.0
     - +264.9 / +998.7
   * - Power, ``func`` / ``shift`` (mW)
     - 75.42 / 33.32
     - 75.98 / 34.25
   * - Drop, sign-off check, ``func`` / ``shift``
     - 1.33% / 0.73%
     - 1.38% / 0.77%
   * - Drop at the least favourable bump offset, ``func`` VDD / VSS
       (``make ir-maps``)
     - 1.89% / 2.32%
     - 1.95% / 2.33%
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Sign-off bench picks, ``missed_loads`` / ``late_loads`` /
       ``slow_data`` / ``late_fmas``
     - 8,318 / 8,266 / 8,354 / (not run)
     - 8,309 / 8,257 / 8,351 / 5,002

The worst setup path at SS runs from ``lsu_wake_tag[10]`` into a window
entry's wakeup mark, as in release 1.5. The sign-off bench's load figures
differ by 9 picks or fewer from release 1.5's; its simulator and seed
differ from ``make bench-depths``, whose figures above are at or above
release 1.5's. The same five mutants survive as before (8, 11, 92, 94,
109).
