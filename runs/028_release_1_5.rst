028: release 1.5, parked refiles on every layer
================================================

Release 1.4 let the consumers of a load that was woken late without a
cancel hold their window entries until the wakeup, and sent consumers that
were refiled at ``now + load_miss`` back before data that came later than
that. At window depth 12 both cost throughput. The RTL now parks such ops in
the NRB until the register that they wait for is woken (commits 8e58e77,
9bc207e and 236b636), and the final stage of the 850 MHz flow takes SLVT
twins on the routed layout (6fc526c). This record covers the measurements
that chose the repair, three layouts and the release sign-off.

Cause and repair
----------------

The load tests share one traffic: periods of 72 groups with a load, twelve
FMAs that read it, and FMAs, adds and store data that read no register in
flight (``missed_loads``, ``late_loads`` and ``slow_data``, commit b682fc3).
Picks are counted in cycles 1,000 to 4,000, where the dependencies allow
9,125 (bar 8,213).

A first repair refiled, after a cycle in which P3 held, every entry that
still waited for a source after its first window cycle. It took
``late_loads`` at depth 12 from about 6,650 to 8,080, but dependent chains
collapsed (``throughput``: one chain 188 picks against a bar of 675), since
the ops of a chain that come due early on clamped predictions were refiled
at ``now + load_miss`` and announced their destinations late. (The figures
of this paragraph and the next, before the tests of b682fc3 existed, come
from a copy of the bench whose missed-load traffic took the wake time, the
cancels and ``LOAD_LAT`` from plusargs, outside the repository.) The pressure
refile was limited to sources whose producer is a load not yet woken (a new
scoreboard mark), and chains went back to 750 and 3,000.

A window probe at depth 12 then showed that stamp refiles cost most where
the data is later than predicted, and rename counts showed rename held for
want of registers or ages, because refiled consumers came back up to
``load_miss`` cycles after their data. Parking replaced the stamp for stale
entries: a parked NRB entry is not due by its stamp, the scoreboard marks
the register that it names and reports its wakeup, and recovery wakes every
parked entry on that report, or at once when the named register woke before
the mark landed. Parking entries that wait for FP producers under pressure
as well gave random traffic 5,640 against 6,625 ops at depths 12 and 24
(instead of 4,567 and 6,106), but broke dependent chains again (333 picks)
and was not kept. Declaring pressure when fewer than four slots are free,
instead of on a P3 hold, gave ``late_loads`` 8,297 to 8,371 at depth 12 but
changed the cycle that ``p3_lanes`` checks, and was not kept.

Picks at seed 1 (``make bench-depths``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``late_loads`` 12 / 24
     - ``slow_data`` 12 / 24
     - ``missed_loads`` 12 / 24
   * - Release 1.4 (b3ce218)
     - 6,551 / 8,815 (fails)
     - 8,135 / 9,018 (fails)
     - 8,326 / 9,079
   * - Parked refiles (8e58e77)
     - 8,232 / 9,081 (10.3% apart)
     - 8,319 / 9,103
     - 8,324 / 9,023
   * - LSU wakeups reported a cycle later (236b636)
     - 8,269 / 9,034 (9.3%)
     - 8,303 / 9,052 (9.0%)
     - 8,380 / 9,019 (7.6%)

The release 1.4 rows for seeds 1 to 4 were 6,551 to 6,565 and 8,815 to
8,898 for ``late_loads``, and 8,135 to 8,167 and 9,018 to 9,051 for
``slow_data``. ``test=random`` (seed 1) issued 4,567 ops by cycle 4,437 at
depth 12 and 6,106 at depth 24, which stays open.

The reference model's comparison with the RTL found that a parked refile
with nothing left to wait for marked source 2's register as awaited
(register 0 for an op without a third source), whose next wakeup woke every
parked entry early. Commit 9bc207e marks nothing for such a refile.

Layouts
-------

Three clean clones, each with an empty build folder, ``make final
handoff``:

* 8e58e77 (``NUM_THREADS=4``, 28 min): flow setup +10.13 ps at SS and hold
  +5.30 ps at FF, 129,154 placed cells. Superseded by 9bc207e.
* 9bc207e (``NUM_THREADS=4``, 25 min 32 s): final setup -7.65 ps at SS on
  ``lsu_wake_tag[6]`` through the tag decode and the 128-bit reduction of
  awaited registers into the scoreboard's report flop. Commit 236b636
  takes the LSU wakeups for that report from flops one cycle later.
* 236b636 (``NUM_THREADS=8``, 26 min 51 s, largest process 10.9 GB), brought
  to 6fc526c: final setup -3.75 ps at SS on three paths from the LSU wakeup
  tags into window entry flops, two of them RVT and LVT flops. With the
  threshold swaps of ``flow/vt_eco.tcl`` in the final stage (10 cells
  swapped, none taken back for hold) the flow's own final timing gives
  -0.83 ps on one path whose cells are all SLVT; the sign-off command's
  slack check, run alone first (``--only slack,electrical``, 19 min),
  passed with +5.2 ps setup and +6.3 ps hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 027)
     - Release 1.5
   * - Synthesis cells
     - 103,269
     - 110,084
   * - Flow setup, ``func`` SS, detailed placement / final (ps)
     - +44.8 / +16.3
     - +20.7 / -0.83
   * - Flow setup, ``shift`` / ``capture`` SS, final (ps)
     - +236.6 / +881.4
     - +176.4 / +790.2
   * - Flow hold at FF, every mode, final (ps)
     - +6.3 / +4.8
     - +6.9
   * - Global-route wire (um), overflow
     - 1,226,863, none
     - 1,361,935, none
   * - Routed wire (um), router violations
     - 964,564, none
     - 1,085,436, none
   * - Placed cells, utilization
     - 120,703, 65.7%
     - 130,013, 69.3%
   * - SLVT share
     - 12.8%
     - 10.3%
   * - Banks over 20 um from their SRAMs
     - 4, 6 (25.7, 22.0 um)
     - 2, 5 (22.6, 25.7 um)

The hand-off session at FF, which reads ``func`` without the inputs'
driving cells, reported -2.33 ps of hold on the first layout; that view
leaves the drivers to the integrating level by design, and the sign-off
command times hold with them.

Sign-off command
----------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in the same folder at 6fc526c:
1 h 25 min 31 s, exit status 2 because the own checks fail on listed items
(below)::

  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An excerpt (N/A lines and most notes left out)::

  PASS  macros       7 of 7 items passed, 220 s
  PASS  equiv        6 of 6 items passed, 266 s
  PASS  bench        16 of 16 items passed, 288 s
  PASS  coverage     3 of 3 items passed, 301 s
  PASS  crossings    7 of 7 items passed, 329 s
  PASS  lvs          7 of 7 items passed, 694 s
  PASS  electrical   19 of 19 items passed, 1515 s
  PASS  slack        51 of 51 items passed, 1520 s
  PASS  gatesim      24 of 24 items passed, 1637 s
  PASS  drc          3 of 3 items passed, 1753 s
        note: 65507 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  power        4 of 4 items passed, 1986 s
  PASS  mutants      2 of 2 items passed, 2225 s
  PASS  ir           2 of 2 items passed, 2285 s
  PASS  routing      6 of 6 items passed, 2664 s
  PASS  constrained  26 of 26 items passed, 4521 s
  PASS  exceptions   3 of 3 items passed, 4522 s
  PASS  clocks       30 of 30 items passed, 4522 s
  PASS  sdc          33 of 33 items passed, 4522 s
  PASS  goals        6 of 6 items passed, 0 s

The bench's load tests gave 8,318 (``missed_loads``), 8,266 (``late_loads``)
and 8,354 (``slow_data``) picks under the sign-off command's simulator. The
mutation check caught 28 of 30 and 17 of 20 in control logic. Its survivors
are 11, 92 and 94 (shown equivalent in run 025), 8 (the late-mark decode of
refile port 3) and 109 (window entry 11's destination-valid bit loaded when
the entry is not written). A first run of the function checks at b682fc3
left mutant 16 (the name of a parked op's register inverted in one bit from
entry 0 to refile port 3) alive; ``test=park_wake`` (905047d) fails on its
mutated netlist and passes on the design.

Timing by the sign-off command (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - FF setup / hold
   * - ``func``
     - +5.2 / +20.6
     - +141.9 / +6.3
   * - ``shift``
     - +388.8 / +20.6
     - +644.4 / +6.3
   * - ``capture``
     - +822.0 / +20.6
     - +1,127.0 / +6.3

The worst setup path runs from ``lsu_wake_tag[12]`` into window entry 8's
park bit. Power 75.42 mW in ``func`` (release 1.4: 73.93) and 33.32 mW in
``shift`` (31.51), with the sign-off drop check at 1.33% and 0.73%. The
project's layer analysis (``make ir-maps``) gave 1.33% and 1.31% on VDD and
VSS in ``func`` at the bumps, 1.89% and 2.32% at the least favourable offset
(30, 14) um, and 0.73% and 0.70%, 0.96% and 1.16% in ``shift``.

Own checks
----------

Scan shift through all sixteen chains (15,632 of 15,634 flops; at most
13.9% of the flops switch on one edge), the four-state reset simulation of
the RTL and the netlist, the crossing sources, the abstract, the pins
against release 1.0's, the parasitics, the scan chain file and the netlist
equivalence passed. Two checks fail on listed items (``signoff/pending``):

* Placed figures: 130,013 placed cells (ceiling 100,000), 69.3% utilization
  (60%), banks 2 and 5 at 22.6 and 25.7 um from their SRAMs (20 um).
* Timing models against flat timing under a top: ``ren_uop[55]`` and
  ``ren_uop[56]`` are 4.4 to 6.5 ps apart at both corners, on setup and
  hold, against the check's 3 ps; every other port agrees. The cause was not
  looked into in this run.

CI (``.ci/run`` in a clean clone with an empty ``HOME``): 407475e exit 0 in
907 s, ee28236 in 884 s, and 6fc526c in 1,747 s at low priority beside this
sign-off.

Not done: the Murphi models were not extended to the new marks and parked
entries, and the 950 MHz grade was not built from these sources.
