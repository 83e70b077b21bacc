026: release 1.3, two candidates side by side
=============================================

Two clean clones with empty build folders, each ``make signoff
NUM_THREADS=4 SIGNOFF_JOBS=4``, started together at 00:17:

* A, commit 1b18ff6: the sources and flow of run 025 (commit 0e98c3f), with
  the pending list's own rows renamed (CI had stopped on their old key
  ``fps:figures:``, which the sign-off command took for a check of its own
  configuration and refused) and ``make signoff-base`` running the
  shift run and the own checks beside the functional run.
* B, commit c872c7e: A with the M5 supply straps every 2.7 um instead of
  5.4 um (``flow/pdn.tcl``), the pitch of the 950 MHz grade, since run 025
  dropped 2.53% on VSS at the least favourable bump offset.

Both reached the hand-off views at 00:54 (37 minutes of layout at four
threads). The two functional sign-off runs then shared the machine (15
cores, 47 GB); in their first hour, with both shift runs, both own checks
and the bench compiles beside them, free memory fell to 2 GB, and B's
processes were marked first for the kernel's out-of-memory killer. Every
check of both runs ended with a verdict, so none of their tools was killed.

Layout
------

A repeats run 025: the same placed figures, the same global-route wire
(1,183,487 um) and the same flow slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (5.4 um M5)
     - B (2.7 um M5)
   * - Flow setup, ``func`` SS, after global-route repair / final (ps)
     - +17.5 / +14.7
     - +26.1 / +30.4
   * - Flow setup, ``shift`` / ``capture`` SS, final (ps)
     - +215.6 / +887.8
     - +209.2 / +850.8
   * - Flow hold at FF, every mode, final (ps)
     - +6.7
     - +6.8
   * - Global-route wire (um), overflow
     - 1,183,487, none
     - 1,179,990, none
   * - Routed wire (um), router violations
     - 932,276, none
     - 930,318, none
   * - M5 capacity for signals (global-route units)
     - 927,527
     - 844,093
   * - Placed cells, utilization
     - 115,770, 63.4%
     - 115,525, 63.5%
   * - SLVT share
     - 11.2%
     - 12.5%
   * - Banks over 20 um from their SRAMs
     - 2, 4, 5 (21.3, 20.2, 23.0 um)
     - 2, 5 (21.7, 22.9 um)

The closer M5 straps take 9% of M5's signal capacity; global routing had
no overflow in either, M5 was 23% used in both, and B's tightest spot was
117% of what detailed routing can fill (A 119%), with 0.8% of the die over
100% in both.

Drop at the bump offsets
------------------------

The project's layer-by-layer analysis (``make ir-maps``), against the 2.4%
limit. B's figures come from a run of ``make ir-maps IR_DIR=build/ir_early``
as soon as B's functional power check had written its per-instance power
(01:58); the run's own ``make ir-maps`` after the functional run gave
the same figures. A's ``make ir-maps`` gave run 025's figures again (in
``shift`` 0.90% and 1.09% at the offset).

.. list-table::
   :header-rows: 1

   * - Bumps
     - A ``func`` VDD / VSS
     - B ``func`` VDD / VSS
     - B ``shift`` VDD / VSS
   * - As in the integration notes
     - 1.56% / 1.37%
     - 1.41% / 1.19%
     - 0.63% / 0.64%
   * - Least favourable offset, (30, 14) um
     - 2.07% / 2.53%
     - 1.94% / 2.33%
     - 0.87% / 1.07%

Power from the sign-off command's power check: ``func`` 72.72 mW in B
and 72.59 mW in A, ``shift`` 29.02 mW in A and 30.14 mW in B.

Own checks
----------

Both passed the scan shift of all 16 chains (14,785 flops, zeros and random
data; in B at most 362 and 1,961 flops switched on one edge), the four-state
reset simulation of the RTL and the netlist, the crossing sources (72 and
352 plain flops), the abstract and its 615 pins against release 1.0's, the
timing models (B's port arcs within 1.5 ps of flat timing), the netlist's
equivalence with the RTL, the parasitics, the SDCs and the chain file. The
placed figures failed on the items that ``signoff/pending`` lists: A on five
(banks 2, 4 and 5, utilization, placed cells), B on four (banks 2 and 5,
utilization, placed cells). Every cell lies within 20.9 um of a spare
island in B.

Sign-off command
----------------

Both functional runs ended in SIGNOFF PASS, B at 04:23 (12,604 s)::

  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An excerpt of B's lines, in the order the run printed them (the N/A lines
for frozen, rebuilt, antenna, levels and faults and most notes left out, the
mutants' note shortened)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  size         2 of 2 items passed, 83 s
  PASS  structure    7 of 7 items passed, 160 s
  PASS  placement    4 of 4 items passed, 243 s
  PASS  equiv        6 of 6 items passed, 461 s
  PASS  crossings    7 of 7 items passed, 564 s
  PASS  lvs          7 of 7 items passed, 1162 s
  PASS  grid         7 of 7 items passed, 1414 s
  PASS  macros       7 of 7 items passed, 2357 s
  PASS  bench        16 of 16 items passed, 2393 s
  PASS  coverage     3 of 3 items passed, 3268 s
  PASS  rtl          7 of 7 items passed, 3535 s
  PASS  power        4 of 4 items passed, 3894 s
  PASS  ir           2 of 2 items passed, 4585 s
  PASS  routing      6 of 6 items passed, 4970 s
  PASS  parasitics   3 of 3 items passed, 5276 s
  PASS  electrical   19 of 19 items passed, 5276 s
  PASS  slack        51 of 51 items passed, 5283 s
  PASS  corners      14 of 14 items passed, 5287 s
  PASS  gatesim      24 of 24 items passed, 5322 s
  PASS  drc          3 of 3 items passed, 5788 s
        note: 59755 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 6361 s
        note: survivors 10, 92 and 94, the three shown equivalent in run 025
  PASS  exceptions   3 of 3 items passed, 12601 s
  PASS  constrained  26 of 26 items passed, 12603 s
  PASS  clocks       30 of 30 items passed, 12603 s
  PASS  sdc          33 of 33 items passed, 12604 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared

The constraint audits took 51 to 103 minutes a mode on one core each,
``func`` and ``shift`` side by side and ``capture`` after ``func`` (B:
``func`` 02:21 to 03:19, ``shift`` 02:21 to 04:04, ``capture`` 03:19 to
04:23; A's three ended by 03:57). The shift runs (power and drop) passed in both,
B at 30.14 mW with 0.64% drop. ``runs/signoff.csv`` holds B's figures.

Timing by the sign-off command (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A setup / hold
     - B setup / hold
   * - ``func`` SS
     - +20.0 / +19.7
     - +31.2 / +20.7
   * - ``func`` FF
     - +168.2 / +6.4
     - +175.4 / +6.5
   * - ``shift`` SS
     - +221.6 / +19.7
     - +212.8 / +20.7
   * - ``shift`` FF
     - +355.5 / +6.4
     - +350.0 / +6.5
   * - ``capture`` SS
     - +912.3 / +19.7
     - +877.9 / +20.7
   * - ``capture`` FF
     - +1,127.4 / +6.4
     - +1,130.0 / +6.5

A's sign-off slacks equal run 025's. Sign-off figures of B beside A: cell
area 16,026.5 against 15,995.8 um2, routed wire 930,319 against 932,276 um,
functional power 72.72 against 72.59 mW, 90,186 timed endpoints in both.

B's ``make signoff`` ended at 04:49 after 4 h 31 min 37 s, with exit
status 2, since the own checks' placed figures fail on the listed items;
its largest process (the functional sign-off run) held 11.0 GB.

Decision
--------

B is release 1.3: both candidates pass sign-off, and B alone meets the drop
limit at the least favourable bump offset (2.33% against 2.53% on VSS), with
11 ps more functional setup slack and one bank fewer over 20 um from its
SRAM. It costs 1.1 mW in ``shift`` (30.14 against 29.02 mW) and 1.3 points
more SLVT (12.5%), and it takes 9% of M5's signal capacity, with no
overflow. Commit c872c7e's grid becomes the part's; the later commits
change records and documents only.

CI (``.ci/run`` in a clean clone of d36df8b with an empty ``HOME``, after
both runs had ended): exit 0 after 1,254 s. Its first try in this session,
on commit 1b18ff6 under a cleared environment, failed in the script tests
because the kit's path variables were gone too; run again with only
``HOME`` empty, it passed (exit 0 after 1,377 s).
