029: window hits keep the load-miss stamp
=========================================

A one-line fault in the window's park flag (``park_q`` loaded as
``~write | (...)`` instead of ``~write & (...)``) passed every bench run at
commit 49e2945. With it, every window entry past its first cycle is refiled
parked, including entries hit by a cancel. Such an entry names no register,
because its cancelled source still reads ready in the window, so recovery
wakes the parked entries at once and the op comes back before its
``now + load_miss`` stamp. No test compared the pick of a window hit with
its stamp.

Test
----

``test=hit_stamp`` (commit b7e26b4) sets ``load_miss`` to 30 and sends a
load with six adds that read it on port 2. The load is woken eight cycles
after its hit time, so the adds wait in the window, then cancelled, and
woken again three cycles after the cancel. Port 2 picks one add a cycle, so
one add is in I at the cancel, one is picked in the cancel cycle and four
are hit in the window. The specification refiles each at the choice cycle's
``now + load_miss``, chosen from the cycle after the cancel, and an op due
at its stamp is picked at the stamp, so no add may be picked before
``cancel + 31``. The test also bounds the last pick (five more cycles for
one port, two of margin) and checks the cancelled and refiled counters (six
each). It runs in the bench's last run of the design description.

.. list-table::
   :header-rows: 1

   * - RTL
     - Depth 12
     - Depth 24
   * - 49e2945
     - cancel in cycle 400, picks 431 to 436 (allowed 431 to 438), 6 hit,
       6 refiled: pass
     - as depth 12: pass
   * - 49e2945 with the fault
     - window hits picked in cycles 407 to 410, 21 to 24 cycles early: fail
     - as depth 12: fail

The twelve bench runs of the design description pass on the RTL, and the
last one fails with the fault (simulator runs of the testbench, outside
make).

Sign-off
--------

Layout from a clean checkout of 49e2945 with an empty build folder (``make
final handoff NUM_THREADS=8``, 52 min 0 s beside a CI run), brought to
3ebe35f, which changes no input of a layout stage, and signed off there
(``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8``, 2 h 39 min 53 s with the
drop maps, exit status 2 on the own checks' listed items). The shift
constraint audit at SS ran on one thread for about 1 h 36 min of that. An excerpt::

  PASS  bench        16 of 16 items passed, 447 s
  PASS  mutants      2 of 2 items passed, 3748 s
  PASS  slack        51 of 51 items passed, 2779 s
  PASS  sdc          33 of 33 items passed, 8658 s
  SIGNOFF PASS fps-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout repeats run 028's: every figure that the sign-off command wrote
to ``runs/signoff.csv`` is unchanged (setup +5.2 ps, hold +6.3 ps, 75.42 mW,
1,085,437 um of wire), and the drop maps give 2.32% on VSS in ``func`` at
the least favourable offset as before. The flow's final report again shows
-0.83 ps at SS on one path, which the sign-off command times at +5.2 ps, and
+6.93 ps of hold at FF. The own checks fail on the same listed items (placed
cells, utilization, banks 2 and 5, the two port arcs of the timing models).
The mutation check keeps the same five survivors (8, 11, 92, 94 and 109),
because the fault of this run is not among its mutants.

CI (``.ci/run`` in a clean clone of 3ebe35f with an empty HOME): exit 0
after 2,216 s, beside the layout run.
