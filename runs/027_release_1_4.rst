027: release 1.4, stale-entry refiles and P3 writes on every layer
==================================================================

Release 1.3 held the consumers of a missed load in the window until the
load's data came, and its throughput fell at window depth 12 when loads
missed. The RTL now refiles such entries (commit 59af7d1) and P3 writes the
lanes that find a free slot while the others hold (commit 73b64f4). A
register reset that begins just after a core reset ends is closed by a
stated limit on the reset pins, with no RTL change. This record covers the
bench measurements that chose the repair and the release run.

Cause and repair
----------------

``test=missed_loads`` (load_hit 4, load_miss 60) offers periods of 72
groups: a load whose wakeup is cancelled and repeated 60 cycles later,
twelve FMAs that read it, and FMAs, adds and store data that read no
register in flight. On release 1.3's RTL the consumers that were in P2 or P3
at the cancel, or that came due after it on the hit prediction, entered the
window not ready and stayed there, since a cancel refiles only the entries
and the I-stage ops that it hits.

The repair marks a missed load, and the destination of every refiled op, as
late in the scoreboard until the register is woken, carries late bits
through P2, P3 and the window, and refiles a window entry whose late source
is still not ready after its first cycle there. The first cycle keeps an op
that was predicted right after the miss, which reaches the window one cycle
before its source is woken. Holding stale entries for three or two cycles
before the check, and checking in the first cycle, gave fewer picks at
depth 12 (seed 10: 8,074, 8,101 and 8,189 against 8,145 with one cycle).
Marking every dispatched load as late until its first wakeup, so that a
load woken late without a cancel would refile its consumers as well, broke
``latency``, ``full`` and ``p3_lanes``, whose loads wake late by design, and
was not kept.

With the stale entries gone, a probe of the window at depth 12 found adds
and store data queued for ports 2 and 3 (69 of 72 slots a period each) in
4.4 and 1.9 entries of every P3 hold cycle, and slots left free because P3
held all its lanes when one found no slot. P3 now writes the lanes that
fit, oldest first.

Picks in cycles 1,000 to 4,000 of ``test=missed_loads`` (the dependencies
allow 9,125, bar 8,213):

.. list-table::
   :header-rows: 1

   * - RTL
     - Depth 12, seeds 1 / 10
     - Depth 24, seeds 1 / 10
     - Apart (seed 1)
   * - Release 1.3 (85f9bb6)
     - 6,417 / 6,440
     - 8,783 / 8,811
     - 36.9%
   * - Stale-entry refiles (59af7d1)
     - 8,126 / 8,145
     - 9,119 / 9,062
     - 12.2%
   * - With P3 writes of the lanes that fit (73b64f4)
     - 8,326 / 8,379
     - 9,079 / 9,081
     - 9.0%

``test=random`` (seed 1) issued 4,094 ops by cycle 4,437 at depth 12 and
6,375 at depth 24 on release 1.3's RTL, 4,608 and 6,128 on 73b64f4. A probe
of the issue cycles against the NRB stamps found picks 71 cycles late on
average at depth 12 and 23 at depth 24, with the long waits in the window
on producers that had issued, not on loads. That traffic still issues
faster at depth 24, and the README lists it as open.

Layout
------

A first layout of 59af7d1 (the stale-entry refiles alone) was stopped after
its clock tree stage once the P3 change was measured; its detailed placement
gave +32.1 ps, which showed the new logic off the critical paths.

A clean clone of 73b64f4 with an empty build folder, ``make final handoff
NUM_THREADS=4``: 41 min 46 s, largest process 10.1 GB. Synthesis gave
103,269 cells (14,975 flops, 14,627 um2) and a floorplan start of 59.5%.
The clone was then brought to 1139630, which changes the bench, its
description and a script but no stage's inputs, so ``make signoff`` found
the layout up to date.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 026 B)
     - Release 1.4
   * - Flow setup, ``func`` SS, detailed placement / final (ps)
     - n/a / +30.4
     - +44.8 / +16.3
   * - Flow setup, ``shift`` / ``capture`` SS, final (ps)
     - +209.2 / +850.8
     - +236.6 / +881.4
   * - Flow hold at FF, ``func`` and ``capture`` / ``shift``, final (ps)
     - +6.8
     - +6.3 / +4.8
   * - Global-route wire (um), overflow
     - 1,179,990, none
     - 1,226,863, none
   * - Routed wire (um), router violations
     - 930,318, none
     - 964,564, none
   * - Placed cells, utilization
     - 115,525, 63.5%
     - 120,703, 65.7%
   * - SLVT share
     - 12.5%
     - 12.8%
   * - Banks over 20 um from their SRAMs
     - 2, 5 (21.7, 22.9 um)
     - 4, 6 (25.7, 22.0 um)

Global routing after repair stood at -15.2 ps, which the route stage's
repair took to +7.9 ps before detailed routing.

Sign-off command
----------------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=8`` in the same folder: 2 h 25
min 22 s, largest process 12.6 GB, exit status 2 because the own checks'
placed figures fail on the listed items::

  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An excerpt, in the order the run printed them (N/A lines and most notes
left out)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  placement    4 of 4 items passed, 140 s
  PASS  structure    7 of 7 items passed, 144 s
  PASS  grid         7 of 7 items passed, 195 s
  PASS  bench        16 of 16 items passed, 425 s
  PASS  crossings    7 of 7 items passed, 538 s
  PASS  equiv        6 of 6 items passed, 539 s
  PASS  coverage     3 of 3 items passed, 582 s
  PASS  macros       7 of 7 items passed, 1112 s
  PASS  lvs          7 of 7 items passed, 1847 s
  PASS  rtl          7 of 7 items passed, 1884 s
  PASS  gatesim      24 of 24 items passed, 2533 s
  PASS  drc          3 of 3 items passed, 2602 s
        note: 60914 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  electrical   19 of 19 items passed, 2675 s
  PASS  slack        51 of 51 items passed, 2685 s
  PASS  routing      6 of 6 items passed, 2798 s
  PASS  mutants      2 of 2 items passed, 3111 s
  PASS  power        4 of 4 items passed, 3342 s
  PASS  ir           2 of 2 items passed, 3609 s
  PASS  exceptions   3 of 3 items passed, 7310 s
  PASS  constrained  26 of 26 items passed, 7312 s
  PASS  clocks       30 of 30 items passed, 7312 s
  PASS  sdc          33 of 33 items passed, 7313 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared

The bench's missed-load run gave 8,264 picks under the sign-off command's
simulator (run ``test=latency,throughput,missed_loads``). The mutation check
caught 27 of 30 and 18 of 20 in control logic. Its survivors are 11, 92 and
94, the three shown equivalent in run 025, and two new ones: 8, refile port
3's destination tag with bit 2 forced high in the late-mark decode, which
changes only whether a consumer of a refiled op is refiled, and 26, one tag
bit of a P2 lane's LSU-wakeup compare forced low. No test answers the two
new survivors yet.

Timing by the sign-off command (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - FF setup / hold
   * - ``func``
     - +22.1 / +17.2
     - +171.1 / +6.1
   * - ``shift``
     - +241.4 / +17.2
     - +363.0 / +6.1
   * - ``capture``
     - +904.4 / +17.2
     - +1,123.3 / +6.1

Power 73.93 mW in ``func`` (release 1.3: 72.72) and 31.51 mW in ``shift``
(30.14), with the sign-off drop check at 1.39% and 0.68%. The project's
layer analysis (``make ir-maps``, at the end of ``make signoff``) gave
1.39% and 1.23% on VDD and VSS in ``func`` at the bumps, 1.99% and 2.31% at
the least favourable offset, and 0.65% and 0.69%, 0.91% and 1.13% in
``shift``.

A first sign-off run, of commit bdd17b6, stopped after its design check
refused the bench's thirteenth run (at most twelve). Commit 1139630 runs
``missed_loads`` after ``latency`` and ``throughput`` in one run, and the
sign-off above is of that commit.

Own checks
----------

Scan shift of all 16 chains (14,973 flops, zeros and random data), the
four-state reset simulation of the RTL and the netlist, the crossing
sources (72 and 352 plain flops), the abstract and its 615 pins against
release 1.0's, the timing models (port arcs within 2.3 ps of flat timing),
the netlist's equivalence with the RTL, the parasitics, the SDCs and the
chain file passed. The placed figures failed on the four items that
``signoff/pending`` lists (banks 4 and 6, utilization, placed cells). Every
cell lies within 20.9 um of a spare island.

Not checked
-----------

The limit on resets close together has no run. The reference model was
compared with the RTL of 59af7d1 on the new model tests and 292 random
scenarios; the P3 write of 73b64f4 was added to it and checked only by its
tests. The Murphi models were not run again. The 950 MHz grade was not
built.
