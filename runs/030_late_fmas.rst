030: long FMA chains at window depths 12 and 16
===============================================

Traffic of long FMA chains without loads issues at the rate of its
dependencies at window depths 20 and 24 and collapses at 12 and 16. Rename
offers one group a cycle in a period of three: D (class 2, reads C of the
period before), then A (class 5, no source in flight), B (class 6, reads A)
and C (class 2, reads B) in lanes 0 to 2, then store data S (reads B). The
dependencies allow 5,000 picks in cycles 1,000 to 4,000 after the first
offer. This record measures the traffic, finds where its ops wait and lists
the repairs tried. No repair is in the RTL, so nothing was laid out.

Test
----

``test=late_fmas`` (tb/fps_tb.sv, from the defect report's input) counts the
picks and fails below 4,500 (90% of 5,000). ``make bench-depths`` runs it at
depths 12 and 24 with the 10% spread, and ``signoff/pending`` lists it as a
known miss. It is not in the design description's bench runs, which run at
the design's depth of 12 and would fail. Simulator runs at commit 09801ae's
RTL:

.. list-table::
   :header-rows: 1

   * - Depth
     - Picks
     - Refiles (0x17)
     - Stall cycles (0x19)
     - Window-full cycles (0x1A)
   * - 12
     - 903
     - 1,065
     - 3,019
     - 2,111
   * - 16
     - 1,006
     - 877
     - 2,463
     - 1,724
   * - 20
     - 4,998
     - 0
     - 0
     - 3
   * - 24
     - 5,007
     - 0
     - 0
     - 0

Seeds 1 and 2 give the same figures, since the seed changes only register
numbers and op fields.

Where the ops wait
------------------

Probes in copies of the RTL (outside the repository) sampled the window in
cycles 1,500 to 4,000 of the run. For each valid entry that waits, the
producer of its first waiting source was sought in the window and the I
stage, among ops issued since their destination was dispatched, and
otherwise counted as upstream (NRB, P1 to P3):

.. list-table::
   :header-rows: 1

   * - Depth
     - Valid entries
     - Waiting
     - Producer in the window
     - Producer issued
     - Producer upstream
   * - 12
     - 11.41
     - 11.22
     - 4.07
     - 1.60
     - 5.55
   * - 24
     - 8.07
     - 6.25
     - 0.60
     - 5.45
     - 0.20

At depth 24 the NRB grants nearly every op at its stamp minus the promotion
lead (banks 0 and 1, which lane 0's D, A and S share, grant about one op in six
one or two cycles late), and the lateness arises in the window. Ops wait there
on average 3.2 cycles (class 5), 4.5 (class 6 and store data) and 6.0
(class 2) before their pick, against 1 cycle when every prediction holds.
Predictions ignore port capacity: A, B of the period four back and D of the
period ten back are all predicted for the same cycle of every three, so
three FMAs meet two FMA ports, and the one that slips meets writeback slots
taken by the other latencies. The delay passes down each chain to C, S and
D, whose predictions do not move.

At depth 12 the same waits fill the window. P3 holds, A of the next
periods stays upstream past its stamp, and its consumers, which come due on
their own stamps, enter the window before it. Half of the waiting entries
then wait for producers that cannot enter the window (class 6 ops wait 91
cycles on average, class 2 ops 31), so the window stays full.

Repairs tried
-------------

Each was simulated at seed 1 in a copy of the RTL. Those marked as models
compare tags in ways that the RTL cannot afford (a tag per NRB entry, or
a search of the window for each source) and only bound what such a repair
could reach. ``random`` is the ops issued by cycle 4,437 of ``test=random``
(seed 1; 4,542 and 6,126 with this testbench).

.. list-table::
   :header-rows: 1

   * - Repair
     - ``late_fmas`` 12 / 24
     - One chain 12 / 24
     - ``random`` 12 / 24
   * - None
     - 903 / 5,007
     - 750 / 750
     - 4,542 / 6,126
   * - Park every waiting entry after a cycle in which P3 held a lane whose
       sources were ready; name any waiting source
     - 1,941 / 5,007
     - 750 / 750
     - 5,726 / 6,563
   * - Refile an entry whose producer issued while it waited, at the
       producer's ready cycle, after a P3 hold
     - 1,030 / 5,007
     - 750 / 750
     - 4,908 / 6,371
   * - Both of the above
     - 1,912 / 5,007
     - 750 (12)
     - 5,350 / 6,397
   * - First repair, parked entries woken only by their own register (model)
     - 3,949 (12)
     - not run
     - not run
   * - Park entries whose producer is upstream after a P3 hold (model)
     - 2,278 / 5,007
     - 333 / 334
     - 4,455 / 6,408
   * - As above, refiled destinations not announced late (model)
     - 2,021 / 5,007
     - 735 / 732
     - 4,565 / 6,238
   * - As above, woken only by their own register (model)
     - 4,170 / 5,007
     - 286 / 286
     - 4,641 / 6,480
   * - As above, brought back at the producer's ready cycle when it issues
       (model)
     - 4,348 / 5,007
     - 462 / 461
     - 4,687 / 6,209
   * - Give the youngest waiting entry's slot to an older op held in P3
     - 1,795 / 5,007
     - 333 / 333
     - 4,689 / 6,478
   * - Refile at once, at ``now + 4``, an op written into the window with
       a source whose producer has not reached the window (model)
     - 2,060 / 5,007
     - 750 / 750
     - 4,577 / 6,198
   * - Dispatch predicts each FMA into the first of the eight cycles from its
       prediction that has an FMA port and, latency cycles later, an FMA
       writeback slot left, counting the FMAs already predicted, and moves
       the predictions of the group's later lanes that read it (model)
     - 4,996 / 4,998
     - 750 / 750
     - 4,596 / 6,268
   * - As above, with port 2 and its writeback slot counted for adds
       (model)
     - 4,996 / 4,998
     - 750 / 750
     - 4,557 / 6,433
   * - FMA predictions as above, and the first parking repair
       (model and RTL)
     - 4,996 / 4,998
     - 750 / 750
     - 5,562 / 6,327

The first repair left the load tests' figures unchanged (seed 1, in one
run: ``missed_loads`` 8,380 / 9,019, ``late_loads`` 8,306 / 9,118,
``slow_data`` 8,297 / 9,078) and four chains at 3,000, but reaches less than
half of the bar. None of the repairs reaches 4,500 at depth 12. Those that
take ops of a dependent chain out of the window once let the chain run from
the NRB, where each op comes back some cycles after its producer's
wakeup, and one chain falls to 286 to 462 picks. Moving the three lane-0 ops
to other lanes (a diagnostic change to the input, not kept) raised depth 12
to 2,257 without a repair. Keeping every op whose producer has not reached
the window out of it kept the chains whole but still gave 2,060 picks: the
waits for producers in the window and in flight alone fill twelve entries.

Two of the copies are kept as patches on commit 09801ae's RTL, in
``runs/030/``: ``ready_hold_park.patch`` (the first parking repair, in RTL)
and ``prediction_model.patch`` (the prediction model, for simulation only).
Apply one with ``git apply`` and run ``make bench-depths`` or the
testbench to repeat its row.

With FMA predictions that count the ports' capacity, the depth-12 run had
no refile and no window-full cycle, and the load tests gave (one run, seed
1) ``missed_loads`` 8,310 / 9,100, ``late_loads`` 8,253 / 9,077 and
``slow_data`` 8,298 / 9,075.

What this leaves
----------------

Taking waiting ops out of the window treats the symptom and costs dependent
chains. The cause is that dispatch predicts picks that the FMA ports and
writeback slots cannot serve, and the model of predictions that count that
capacity repairs the long FMA chains at both depths without touching the
window. The model is a simulation-only calendar in dispatch that searches
up to eight cycles for each FMA lane in turn. In the RTL this needs a
calendar of predicted FMA picks and writebacks for the 64 cycles ahead and
a search that four lanes share in one cycle, which does not fit D3 at 850
MHz as it stands and needs its own stage or a narrower search. The mixed
random traffic keeps most of its gap with it (4,596 / 6,268), so its
remaining waits are on other causes, loads among them. No repair is in
the RTL in this run.

The calendar was then built in D4 (commit 794915a, run 031): bits for the
63 cycles ahead, shifted each cycle, a move of up to three cycles, and no
moves seen between the FMAs of one group. It gives the same figures as the
model's D4 form, 5,002 picks at both depths.
