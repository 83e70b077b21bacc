argenteuil-fps specification
============================

argenteuil-fps is the floating-point scheduler of one core. Rename delivers up
to four micro-ops a cycle. Each op waits in a 256-entry non-ready buffer (NRB)
until the cycle at which its sources are predicted ready, then moves into a
small wakeup-select window, from which up to four ops a cycle issue to the FP
execution cluster and to the load-store unit (LSU). The block sustains four
dispatches, four promotions and four issues a cycle. It runs at 850 MHz
(1.176 ns) in ASAP7 and is built flat.

The ports, their timing and the register map are given in the interface
description. This page gives the function, the pipeline, the units and the
contract between them, the clocks and resets, and scan.

Terms and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Physical register tag
     - 7 bits, 128 FP registers
   * - Age
     - 9-bit ROB index with its wrap bit, compared modulo 512. Op A is younger
       than op B when ``(A - B) mod 512`` lies in 1 to 255
   * - Cycle stamp
     - 7 bits, absolute, wraps. Every stored stamp has a sticky flag that is
       set once the stamp has passed, so no comparison is made across the wrap
   * - ``now``
     - The 7-bit cycle counter of the core, cleared by core reset, one count a
       cycle. It is kept in the dispatch unit and fanned out
   * - Prediction horizon
     - Every stamp that is written lies 1 to 63 cycles after ``now``. Longer
       predictions are clamped to ``now + 63``
   * - ``WINDOW_DEPTH``
     - 12 to 24 window entries. It sets area only. The block is built at 12
   * - Planned size
     - About 115,000 placed cells and eight SRAMs at ``WINDOW_DEPTH`` 12

The first estimate of the size, about 50,000 placed cells, was low. The first
synthesis (run 001) had every unit at its specified size and gave 86,955 cells
at a window depth of 16, and at RTL freeze the least depth of 12 gave 85,130
cells from synthesis and 96,829 placed cells (run 004). Most of it lies in the
eight NRB banks, the twelve-read ready-time table and the window, none of
which can shrink without changing the function. The plan was therefore
corrected to about 97,000 placed cells. The age order that each bank keeps
for oldest-first promotion adds 496 flops a bank, 3,968 in all, with their
pick logic: synthesis gives 99,797 cells (14,787 flops), and the layout
about 115,000 placed cells (run 025). Nothing was added or removed to reach
any of these figures.

NRB payload
-----------

The payload is the 46-bit SRAM word. Rename sends it with a 9-bit age in a
55-bit ``ren_uop`` lane (age in bits 54 to 46).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:40
     - Operation. Bits 5 to 3 give the class: 0 FMA, 1 add and convert,
       2 divide, 3 store data, 4 FP load. Classes 5 to 7 are handled as add
       and convert
   * - 39:38
     - Format
   * - 37:35
     - Rounding mode
   * - 34:28
     - Destination tag
   * - 27:21, 20:14, 13:7
     - Source tags 0, 1 and 2
   * - 6:4
     - Source valid bits 2, 1 and 0 (bit 4 is source 0)
   * - 3
     - Destination valid
   * - 2:0
     - Latency class

A store-data op carries its data register in source 0 and has no destination.
A source whose valid bit is clear is ready from the start.

Latencies
---------

The latency ``L`` of an op is the number of cycles from the cycle in which
select picks it to the cycle in which its tag arrives on ``wb_`` for its port.
A consumer that sees the tag in cycle ``c`` can be picked in cycle ``c``, so a
dependent op can be picked exactly ``L`` cycles after its producer. An op picked
in cycle ``s`` is in the issue registers during cycle ``s + 2``, so its tag
returns ``L - 2`` cycles after it is seen on ``iss_``.

``L`` comes from the configuration: for a divide, the divider latency of its
format, and for every other class except store data and load, the latency
table entry of its latency class. Valid latencies are 3 to 31. Store data has
no latency and reserves no writeback slot.

Issue ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Ops
     - Writeback port
   * - 0, 1
     - FMA. The promotion unit gives each FMA port 0 or 1, alternately
     - ``wb_`` 0, 1
   * - 2
     - Add and convert (and classes 5 to 7)
     - ``wb_`` 2
   * - 3
     - Divide on ``iss_`` port 3, store data on ``lsu_std_``
     - ``wb_`` 3 for divides

Each port picks at most one op a cycle. Port 3 picks either a divide or a store
data op. The divider is not pipelined: after a divide is picked in cycle ``s``
with latency ``L``, no divide is picked before cycle ``s + L``. The busy count
starts with the grant. If that divide is cancelled or flushed in I, the divider
is free from the next cycle. Each writeback port carries at most one tag a
cycle, and a result-bus calendar per port guarantees it.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D1
     - Rename inputs are registered at the north edge when ``ren_valid`` is
       high and ``ren_stall`` was low in that cycle. Latency lookup, matches of
       each source against older lanes and against the two groups ahead, and
       the latency sums along in-group dependency paths
   * - D2
     - Twelve ready-time table reads, the bypass of the group now in D4, and
       the first half of each compare against ``now`` and between needs
   * - D3
     - Predicted issue cycle and destination ready cycle (below), with the
       ready cycles of the group now in D4 that this group depends on
   * - D4
     - Bank choice, slot allocation, SRAM write, NRB entry flops, four
       ready-time table writes, four scoreboard clears
   * - P1
     - Each bank offers its oldest due entry. The four oldest offers are
       granted, and each granted bank's SRAM read address is applied
   * - P2
     - SRAM read, bank-to-lane crossbar, scoreboard lookup of the twelve source
       tags with bypass of this cycle's six wakeup tags
   * - P3
     - Window slot taken, compare of the sources with this cycle's six wakeup
       tags, window write
   * - S
     - Wakeup compare with the four ``wb_`` tags, per-port oldest-ready pick
       qualified by the calendar and the divider, registered one-hot grant
   * - I
     - The grant selects the payload into the issue registers and writes the
       calendar. ``iss_`` and ``lsu_std_`` come straight from the issue
       registers in the next cycle, in which the NRB entry is released

Prediction (D2 to D4)
~~~~~~~~~~~~~~~~~~~~~

The ready cycle of a source is, in order of precedence: the destination ready
cycle of the youngest older lane of the same group that writes that tag; that
of the youngest lane of the group in D3 or D4 (D3 younger) that writes it;
``now`` if the table's sticky flag is set; else the table's stamp. The
predicted issue cycle of an op is the latest of its valid sources' ready
cycles, ``now + 5`` (the depth from D3 to select, so that no op is due before
it can be picked), and for a divide the dispatch unit's divider-free cycle,
each counted at D3 and clamped to ``now + 63``. Each divide then moves the
divider-free cycle to its issue cycle plus its latency, in lane order. The
move is made when the divide leaves D4, so a divide that a flush drops in D4
or later keeps it, which affects only the predictions of later divides.

The destination ready cycle is the issue cycle plus the op's latency, clamped
to ``now + 63``. An FP load is not filed. Its destination ready cycle is
``now + load_hit`` at D3 and is written into the table at D4, so consumers are
predicted as if the load hits.

Two FMA ports and two FMA writeback ports serve a cycle, so D4 moves each FMA
into a cycle that they can serve. It keeps a calendar of the FMAs filed in
earlier cycles: for each cycle up to ``now + 63``, how many are predicted to
issue in it (none, one, or two and more) and how many to write back in it.
An FMA whose predicted issue cycle is ``c`` and whose destination ready
cycle is ``r`` takes the first ``d`` of 0 to 3 for which fewer than two FMAs
are predicted to issue in ``c + d`` and fewer than two to write back in
``r + d``, and both cycles move by ``d``. It keeps ``d = 0`` when no ``d``
qualifies, and when ``r`` lies more than 60 cycles after ``now`` of D3,
which keeps every stamp within ``now + 63``. The FMAs of one group do not see
each other's moves. The bank stamp, the table write and the calendar take
the moved cycles. The bypass from the group in D4 to the group in D3 and
the in-group chain take the cycles before the move, so a consumer in the
same or the next group can be predicted up to three cycles early. An FMA
that a flush drops in D4 is not counted, and the calendar is never
corrected for an FMA that is flushed, refiled or picked at another cycle
later on.

The in-group chain is flattened: in D1 each source that matches an older lane
of its group records that lane and the sum of latencies along the path, so in
D3 each lane takes the latest of its own need, the older lanes' needs plus
their path sums, and the links to the group ahead, by one compare of up to
eight terms and a one-hot select, with the adds done in parallel ahead of it.
The comparisons rely on every unpassed stamp in the table and the
divider-free cycle lying 0 to 63 cycles after ``now``, which every writer
keeps. ``ren_stall`` counts loads in D1 to D4 as well, although they are not
filed.

NRB and promotion (P1 to P3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``g`` writes bank ``2g`` or ``2g + 1``, the one with more free entries
(bank ``2g`` on a tie). An NRB entry holds valid, in-flight, stamp, due flag, parked
flag and age in flops, and its payload in the SRAM. An entry is due when it is
valid, not in flight, and its due flag is set or, unless it is parked, its
stamp is at most ``now + 3`` (the promotion lead). The due flag is set on the
first such cycle. A parked entry's stamp is ignored: the entry becomes due,
and stops being parked, at the end of a cycle in which recovery wakes the
parked entries (see Load speculation and recovery).

Promotion is oldest first. Each bank keeps the age order of its 32 entries
in one flop per entry pair, which is rewritten when either entry of the pair is
written. A bank takes at most one dispatch write a cycle and ages grow in
dispatch order, so an entry is older than every entry written into its bank
after it. A refile keeps the entry's place in this order. In P1 each bank
offers its oldest due entry with that entry's age. The promotion unit compares
the ages of the eight offers, grants the four oldest, and packs them into lanes
0 to 3 from oldest to youngest. The ops of a dependent chain that rename
delivers faster than it executes come due long before their sources, because
predictions are clamped to ``now + 63``, and this order keeps the younger ops
of such a chain from filling the window ahead of the op that issues next. FMA
ops take ports 0 and 1 alternately, in lane order, carried from cycle to cycle.
A granted entry becomes in flight. In P2 the SRAM data of each lane's bank is
read, and the source tags are looked up in the scoreboard.

In P3 each valid lane takes the free window slot whose rank among the free
slots, counted from 0 in entry order, equals the number of valid lanes below
it, so an invalid lane below a valid one costs no slot. The lanes whose slot
is free are written. When fewer window slots are free than P3 has valid
lanes, P3 holds, so the lanes above the free slots stay and take the lowest
ranks in the next cycle, P2 holds its lanes (its banks read the same address
again), and P1 grants nothing. An FMA lane takes its port when it is
written, so the port turn passes on with the FMAs written. Without
contention an op that comes due in cycle ``t`` is picked in P1 at ``t``,
written into the window at the end of ``t + 2`` and can be picked in
``t + 3``.

Each SRAM's read clock and write clock pass a clock gate of their own, below
the bank's group clock. The read gate opens in a cycle in which the bank offers
or holds (the SRAM read enable), and the write gate in a cycle in which
dispatch writes the bank. The SRAM is therefore clocked only on edges that it
uses, and the design never uses read data from a cycle without a read. Both
gates stay closed while ``scan_en`` is high.

A window slot is held only from its P3 write to its pick. The payload stays in
the SRAM and the NRB entry stays allocated until the op leaves I, so a refile
rewrites only entry flops (new stamp, in flight and due cleared).

Scoreboard
~~~~~~~~~~

A 128-bit scoreboard holds the true ready state of each register. It is
separate from the ready-time table, whose flags are set by predicted time only
and are used for prediction alone. A scoreboard bit is cleared at D4 for each
destination that is dispatched (loads included), set by each ``wb_`` tag and
each LSU wakeup, and cleared again by a load cancel for the tag that the
cancelled wakeup set. When one bit is cleared by D4 and set by a wakeup in the
same cycle, the clear wins (the register was reallocated). When a cancel clear
and a wakeup set meet on one bit, the set wins, because it is the newer
wakeup. A register has one producer in flight, so its tag is announced either
on ``wb_`` or by an LSU wakeup, never both. After reset every bit is set.

Beside each ready bit the scoreboard keeps a late mark, which says that the
register's producer waits for a missed load. The mark is set at the end of a
cycle for the tag that a cancel clears and for each refiled destination that
recovery announces in that cycle (below). A ``wb_`` tag or an LSU wakeup of the
register clears it and wins over a set in the same cycle, and a D4 clear
clears it and wins over both. After reset every mark is clear.

Two more marks are kept per register. The load mark says that the register's
producer is a load that has not been woken yet. The D4 clear of a load's
destination sets it, and a ``wb_`` tag or LSU wakeup of the register or a D4
clear of another producer clears it. The awaited mark says that a parked op
waits for the register. Recovery sets it for the register that each parked
refile names, in the cycle in which the refile reaches its bank, and a wakeup
or a D4 clear of the register clears it. When a ``wb_`` tag meets a register
whose awaited mark is set, or is being set in that cycle, the scoreboard
reports it from a flop in the next cycle. LSU wakeup tags come late in the
cycle, so the scoreboard takes them from flops one cycle later for this
report, and the awaited mark that an LSU wakeup clears is kept until then. An
LSU wakeup of an awaited register is therefore reported two cycles after it.
After reset both marks are clear.

Window and select (P3, S, I)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window entry holds valid, its issue port, the three source tags with a
ready bit, a late bit and a load bit each, the issue payload (operation, format, rounding mode,
destination, sources, age), its latency, its NRB entry (bank and index), its
load marks, a refile-pending bit and a park bit. An age matrix gives
oldest-first order.

In S an entry requests its port when it is valid, not refile-pending, every
source is ready (by its ready bit or by a match with a valid ``wb_`` tag in
this cycle), its writeback slot is free in its port's calendar, counting the op
now in I, and, for a divide, the divider is free. The op in I blocks its slot,
and the divider if it is a divide, even when it is cancelled or flushed in that
cycle. It marks no slot, so the slot is free from the next cycle. Each port
grants its oldest requester, except that on port 3 a requesting divide goes
ahead of store data. Dispatch spaces divides by its divider-free cycle, and a
store that reads one quotient is often predicted for the cycle of the next
divide, so oldest-first on port 3 would make every divide late and let the
lateness build up. The grant is registered one-hot and clears the entry in the
same edge. LSU wakeups in cycle ``c`` set ready bits at the end of ``c``, so
their consumers are picked from ``c + 1``.

In I the registered grant selects the payload into the issue registers, marks
the calendar slot and, from registers in the next cycle, releases the NRB
entry, unless the op is cancelled or flushed in that cycle.

An entry is stale when, in any cycle after its first cycle in the window, one
of its sources has the ready bit clear, matches no ``wb_`` tag or LSU wakeup
of that cycle, and either has the late bit set or has the load bit set while
P3 held in the previous cycle. A stale entry becomes refile-pending and
parked at the end of that cycle (only refile-pending when it was already
pending or a cancel hits it in that cycle) and is refiled as below. So an op
that was promoted on a prediction that a load miss, a late load or a refile
made stale leaves the window instead of holding its slot until its source
comes, and comes back when the source is woken. An op that was predicted
correctly reaches the window at most one cycle before its source is woken, so
its first cycle keeps it. Consumers of a load that is woken late without a
cancel keep their entries while P3 does not hold, so they are picked in the
cycle after the wakeup when the window has room.

A parked entry names the register that it waits for: the first of its
sources, in source order, whose ready bit is clear and whose late or load bit
is set. When none is left, because the source was woken after the entry
became stale, the entry names none.

Load speculation and recovery
-----------------------------

An LSU wakeup on pipe ``p`` in cycle ``c`` is speculative. ``lsu_cancel[p]``, if
it comes, arrives in exactly cycle ``c + 2`` and cancels that wakeup. Every op
whose ready state rests on a wakeup of the last two cycles carries a mark for
it, in P2, P3, the window, S and I. Marks are kept as ``mark1[p]`` (wakeup in
the previous cycle) and ``mark2[p]`` (wakeup two cycles ago). Each cycle
``mark2`` takes ``mark1`` and ``mark1`` takes the marks of this cycle's
wakeups. An op is hit by a cancel when ``mark2[p]`` and ``lsu_cancel[p]`` are
both set.

In the cancel cycle the unregistered ``lsu_cancel`` acts on every stage:

* P2 and P3: a source made ready by the cancelled wakeup is not ready and is
  late. The op goes on into the window, where it is stale after its first
  cycle unless the load has been woken again, and is parked.
* Window: a hit entry that is not picked in this cycle becomes
  refile-pending. A hit entry that is picked is freed as usual, and its grant
  is registered with a cancel flag, so that it is refiled in I.
* I: a hit op, or one whose grant carries the cancel flag, does not load the
  issue registers, marks no calendar slot, frees the divider if it is a
  divide, and is refiled.
* Scoreboard: the bit that the wakeup set is cleared. Ready-time table: the
  missed load's destination is written with the cancel cycle's
  ``now + load_miss`` (at least ``now + 1``) at the end of the second cycle
  after the cancel, so a D2 read sees it from the third.

When a new wakeup of the same register comes in the cancel cycle, the ops in
P2 and P3 take it and their source is ready, but hit window entries and hit
ops in I are refiled all the same.

A refile is chosen in the cycle after the cancel for an op that was in I or
in the window at the cancel, and two cycles after the cancel for an op picked
in the cancel cycle, or later when no refile port is free. I-stage refiles are
held for one cycle and take the ports first, the one of issue port ``p`` on
refile port ``p``. Refile-pending window entries fill the free ports in entry
order, each freed from the window when it is taken. The NRB has four refile
ports, and their requests are registered, so the bank rewrites the entry in
the cycle after the choice, with the choice cycle's ``now + load_miss`` (at
least ``now + 1``) as its stamp and with in flight and due cleared. The entry
can come due and be offered from the cycle after the rewrite. Ops in I and
window entries hit by a cancel are refiled at this stamp, because the data is
predicted for ``load_miss`` cycles after the cancel.

A parked entry (a stale one) is refiled parked instead: its stamp is ignored
until recovery wakes the parked entries. In the cycle in which the refile
reaches its bank, the scoreboard sets the awaited mark of the register that
the entry names, and recovery compares that register with the LSU wakeups
and ``wb_`` tags of the choice cycle. Recovery wakes every parked entry of
every bank at the end of the next cycle when the scoreboard reports a wakeup
of an awaited register, or when a parked refile that reached its bank in the
previous cycle named no register or named one woken in its choice cycle. A
wakeup therefore brings back every op parked for it, from the refile that
reaches its bank in the wakeup cycle on, and an op parked for a register that
was woken before its refile landed comes back too. Ops parked for other
registers come back at the same time, are stale again after their first
cycle in the window, and are parked again. A woken entry comes due at the end
of the wake cycle, so its op can be written into the window three cycles later
and picked in the cycle after that.

Late sources. In P2 a source is late when it is used and its late mark is
set, when the cancel of this cycle makes it not ready, or when its tag matches
a refiled destination announced in this cycle. P3 keeps the late bits of its
lanes, also while it holds, and sets a source's late bit when a cancel of this
cycle hits its mark or its tag matches a refiled destination announced in this
cycle. A window entry takes the late bits of its lane, and sets a source's late
bit when the source is not ready and its tag matches a refiled destination
announced in this cycle. Recovery announces the destination of every refiled
op with a valid destination in the cycle after the refile is chosen, in which
the bank rewrites the entry. So the consumers of a missed load, and of the ops
that its cancel refiles, are refiled in turn and parked until their source is
woken.

Load sources. In P2 a source has its load bit set when it is used and the
register's load mark is set. P3 and the window keep the bit unchanged.

The ready-time table takes two recovery writes a cycle. They are ordered in
the cycle after the cancel or the refile choice and written at the end of the
cycle after that, so a refiled op's destination is written at the end of the
second cycle after its refile is chosen. The missed loads' destinations go
first, then the destinations of refiled ops at the choice cycle's
``now + load_miss + L`` (clamped to ``now + 63``), in refile port order. On
one tag, recovery port 1 wins over port 0. A refiled op whose destination
finds no write port that cycle updates no prediction. This costs only
prediction accuracy, because readiness comes from the scoreboard.

Window escape. When P3 has held for four cycles in which no window entry
requested a port, the youngest valid entry stops requesting. It is refiled at
``now + load_miss`` on refile port 0 in the first cycle in which P3 still
holds, no entry is refile-pending, no I-stage refile is held and no flush
acts. The escape has no enable and no register setting. Its count of held
cycles starts again after each escape, and whenever P3 stops holding or an
entry requests, so a hold that lasts with no entry requesting refiles one
entry every five cycles.

The escape counts P3's hold, not a full window. A full window without a hold
cannot hang the block, because its entries wait for a ``wb_`` tag or an LSU
wakeup, which will come, or for an op in D1 to D4, the NRB or P1 to P3. Such
an op comes due within 63 cycles, or, when it is parked, when the register
that it names is woken. That register's producer is a load, which the LSU
wakes, or an op that is itself refiled and comes back in the same way, and a
parked op that names no register is woken at once. The op is granted while P3
does not hold, and holds P3 if it finds no free slot. P3 can also hold while slots are free, when it has
more valid lanes than free slots, so the escape does not wait for a full
window. Ops promoted on a stale prediction therefore never block their
producers for good.

Flush
-----

``flush_valid`` and ``flush_age`` in cycle ``f`` are registered at the west
edge, and the flush acts in ``f + 1``. In that cycle every op younger than
``flush_age`` is dropped from every stage: D1 to D4, the NRB (entry freed), P1
to P3, the window, the grant and I. An op moving between two stages in that
cycle is dropped too. Ops accepted from rename in ``f`` are in D1 when the
flush acts, so they are dropped if they are younger. Rename sends the ops that
follow the flush from ``f + 1`` on. Ops already on ``iss_`` or ``lsu_std_``
are not recalled. A flush wins over a cancel, a refile, a dispatch, a
promotion and an issue of the same op in the same cycle.

The neighbours keep two rules so that a flushed op's destination can be given
to a new op at once. From ``f + 2`` on, the LSU sends no wakeup, first or
repeated, for a flushed load, and the execution cluster returns no ``wb_`` tag
for a flushed op that had already issued. The scoreboard cannot tell these
from other announcements, so a wakeup or tag in ``f + 1`` or earlier sets the
bit, which is harmless because the register is not given to a new op before
``f + 1`` and the new op clears the bit at its D4. The cancel of such a wakeup
clears the bit.

The flush meets the other work of ``f + 1`` as follows.

.. list-table::
   :header-rows: 1

   * - Work in ``f + 1``
     - Outcome
   * - D4 write into an NRB entry that the flush also selects (a free entry
       whose stale age is younger than ``flush_age``)
     - The write takes effect, because D4 writes only the ops that the flush
       keeps
   * - Refile that reaches its bank
     - The entry of a dropped op is freed
   * - I-stage refile held in the recovery unit
     - Not sent if its op is dropped. The flush frees the entry
   * - Refile-pending entries and the escape
     - None is taken. The entries that the flush keeps are taken from
       ``f + 2``
   * - P1 grant of an op that the flush drops
     - The op is dropped in P2, and its bank is not held for it, so dispatch
       can write the freed entry from ``f + 2``
   * - Held P2 lane that the flush drops
     - Its bank reads the entry once more in ``f + 1`` and is free from
       ``f + 2``
   * - P3 lane that the flush drops
     - It still counts as a valid lane in ``f + 1``, toward the hold and the
       slot ranks of the lanes above it, but not from ``f + 2``

A refile chosen in ``f + 1`` would land in ``f + 2``, when dispatch can already
write an entry that the flush freed. None is chosen for a dropped op, so a
refile lands only on an entry that its op still holds and never meets a
dispatch write.

Units and their interfaces
--------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Group
   * - Top: instances and group clocks only
     - ``fps``
     -
   * - Dispatch (D1 to D4, ``now``, stall, divider-free cycle)
     - ``fps_dispatch``
     - 0
   * - Ready-time table
     - ``fps_ready_table``
     - 1
   * - Scoreboard
     - ``fps_scoreboard``
     - 1
   * - NRB bank ``b`` (eight), with its SRAM
     - ``fps_nrb_bank``
     - ``b / 2``
   * - Promotion (P1 grant, P2, P3)
     - ``fps_promote``
     - 3
   * - Window, select and issue registers (P3 write, S, I)
     - ``fps_window``
     - 2
   * - Result-bus calendar, one per writeback port
     - ``fps_calendar``
     - 2
   * - Recovery (wakeup history, cancel, refile ports, escape)
     - ``fps_recovery``
     - 3
   * - Register port (register domain)
     - ``fps_regport``
     - 3 in test
   * - Counters
     - ``fps_counters``
     - 1
   * - Clock and reset control
     - ``fps_clock_ctrl``
     - ungated clk
   * - Wrappers
     - ``fps_sram_32x46``, ``fps_clock_gate``, ``fps_clock_mux``, ``fps_sync``
     -

The instance names in ``fps`` are ``u_dispatch``, ``u_ready_table``,
``u_scoreboard``, ``u_bank0`` to ``u_bank7``, ``u_promote``, ``u_window``,
``u_calendar0`` to ``u_calendar3``, ``u_recovery``, ``u_regport``,
``u_counters`` and ``u_clock_ctrl``. Inside them: ``u_bankN.u_sram.u_macro``
(the SRAM), ``u_bankN.u_sram.u_rd_gate`` and ``u_wr_gate`` (the SRAM's clock
gates, each holding ``u_icg``), ``u_clock_ctrl.u_gate0`` to ``u_gate3`` (root
gates, each holding ``u_icg``) and ``u_clock_ctrl.u_reg_clock_mux``.

Every unit has ``clk`` (its group clock) and ``rst`` (active-high synchronous
reset from the core reset synchronizer), except the register port, which has
the register-domain clock and reset. All units share ``fps_pkg``. Every
flush input below is the registered pair ``flush_q`` and ``flush_age_q`` from
the dispatch unit, valid in the cycle in which it acts. Every cancel input is
the raw ``lsu_cancel`` port.

Dispatch to NRB bank ``b`` (D4)
  ``wr_en``, ``wr_idx[4:0]``, ``wr_stamp[6:0]``, ``wr_age[8:0]``,
  ``wr_payload[45:0]``. Bank to dispatch: ``free_count[5:0]`` and
  ``free_idx[4:0]`` (lowest free entry), both from the entry flops of the
  current cycle.

Dispatch to ready-time table (D2, D4)
  Read: ``rd_tag[11:0][6:0]`` in D2, returning ``rd_stamp`` and ``rd_passed``
  in the same cycle. Write: ``wr_en[3:0]``, ``wr_tag``, ``wr_stamp`` in D4, with
  lane 3 winning over lane 0 on the same tag.

Recovery to ready-time table
  ``rec_wr_en[1:0]``, ``rec_wr_tag``, ``rec_wr_stamp``. A dispatch write to the
  same tag in the same cycle wins.

Scoreboard ports
  Clear: ``d4_clr_en[3:0]``, ``d4_clr_tag`` and ``d4_clr_load[3:0]`` (the
  destination is a load's) from dispatch. Set: ``wb_valid``,
  ``wb_tag``, ``lsu_wake_valid``, ``lsu_wake_tag`` from the ports. Cancel clear:
  ``cancel_clr_en[1:0]``, ``cancel_clr_tag`` from recovery. Late mark:
  ``refiled_en[3:0]``, ``refiled_tag`` from recovery. Awaited mark:
  ``await_en[3:0]``, ``await_tag`` from recovery, which gets back
  ``awaited_woken`` from a flop. Read: ``rd_tag[11:0]``
  from promotion in P2, returning the registered ready bits, late marks and
  load marks (``rd_ready``, ``rd_late``, ``rd_load``). The promotion unit
  applies this cycle's bypass and cancel itself.

NRB bank to promotion (P1)
  ``offer``, ``offer_idx[4:0]``, ``offer_age[8:0]``. Promotion to bank:
  ``grant`` (the offered entry becomes in flight and its index is the SRAM read
  address), ``hold`` (P2 holds: read the address of the previous cycle again).
  Bank to promotion (P2): ``rd_data[45:0]``. ``ren_in`` is high in every cycle
  in which the bank is granted or held.

Promotion to window (P3)
  Window to promotion: ``slot_free[3:0]``, where bit ``r`` says that the
  window has at least ``r + 1`` free entries, from the entry flops. Promotion
  to window, per lane: ``p3_write``, ``p3_slot[1:0]`` (the lane's rank among
  the valid P3 lanes, which selects the free entry of that rank),
  ``p3_port[1:0]``, ``p3_payload`` (46 bits),
  ``p3_age``, ``p3_nrb_id[7:0]`` (bank in 7:5), ``p3_ready[2:0]``,
  ``p3_late[2:0]``, ``p3_load[2:0]``,
  ``p3_mark1[1:0]``, ``p3_mark2[1:0]`` (already shifted and cancel-applied for
  the write edge, so they are the entry's marks in the next cycle), and
  ``p3_lat[4:0]``. Promotion to window: ``p3_hold``, registered in the window.

Window to calendars (S, I)
  Calendar ``p`` to window: ``busy[31:0]``, where bit ``k`` says that the slot
  ``k`` cycles after this one is taken. Window to calendar (I): ``mark``,
  ``mark_lat[4:0]`` for an op picked in the previous cycle with latency ``L``,
  so the slot ``L - 1`` cycles after this one is taken. The window checks an
  op of latency ``L`` in S against ``busy[L]`` and against the op now in I.

Window to NRB banks (I)
  ``release_en[3:0]``, ``release_id[3:0][7:0]``, one per issue port.

Recovery ports
  From window: ``hit`` (per entry, hit by a cancel and not picked),
  ``pending[WINDOW_DEPTH-1:0]``, ``refile_dest``, ``refile_lat``,
  ``refile_park``, ``refile_wait_tag`` and ``refile_wait_none`` of each
  entry, ``youngest``, ``requested`` (some entry requested this cycle), and
  the I refiles (``irefile_en[3:0]``, id, destination, latency). From
  promotion: ``p3_hold``, on the recovery unit's ``full`` input, which is
  P3's hold and not a full window. To window:
  ``refile_take[WINDOW_DEPTH-1:0]`` (the entries refiled this cycle, freed at
  the edge), ``escape_arm`` (the youngest entry stops requesting) and
  ``escape_take``. To each NRB bank: ``refile_en[3:0]``,
  ``refile_idx[3:0][4:0]``, ``refile_parked[3:0]``, one ``refile_stamp[6:0]``
  and ``unpark`` (wake every parked entry). Recovery keeps the
  LSU wakeup tags of the last two cycles (``wake1``, ``wake2`` with valid bits)
  and gives them to promotion and the scoreboard. It announces the refiled
  destinations (``late_valid[3:0]``, ``late_tag``) to the scoreboard,
  promotion and the window.

Configuration
  ``cfg`` (type ``cfg_t`` in ``fps_pkg``) and ``cfg_valid`` from the register
  port's crossing, in the core domain. ``ren_stall`` stays high until
  ``cfg_valid``.

Counters
  One-cycle event inputs, each in the cycle given:

  * dispatched, the ops accepted from rename (0 to 4), in D1,
  * promoted (0 to 4), at the P3 write,
  * issued per port (port 3 counts divides and store data), in the cycle in
    which the op is on ``iss_`` or ``lsu_std_``,
  * cancelled (0 to ``WINDOW_DEPTH + 4``), the window entries and the ops in
    I that a cancel hits, each once, one cycle after the cancel, or two for an
    op picked in the cancel cycle,
  * refiled (0 to 4), one cycle after the refile is chosen,
  * flush, in the cycle in which the flush acts,
  * stall cycle (``ren_stall`` high while some ``ren_valid`` bit is high at
    the ports), in its own cycle,
  * window-full cycle (all ``WINDOW_DEPTH`` window entries valid), in its own
    cycle.

  Ops in P2 and P3 are not counted as cancelled. An op picked in the cancel
  cycle is counted when it is refiled from I, so one that a flush drops in I
  is not counted. A stale entry is counted as refiled but not as cancelled.

Port protocols
--------------

Rename. A lane transfers in a cycle in which ``ren_valid[g]`` is high and
``ren_stall`` is low. Lanes of one cycle form a group, lane 0 oldest, and any
subset of lanes may be valid. Ages increase with lane order and from group to
group. ``ren_stall`` is a registered output. Its allowance covers every group
in D1 to D4 and the group that arrives in the cycle in which it rises, so an
accepted op never waits: ``ren_stall`` is high in cycle ``t + 1`` when, at cycle
``t``, some lane pair's free entries (banks ``2g`` and ``2g + 1``) less its ops in
D1 to D4 are fewer than six. It is also high during core reset and until the
configuration has arrived.

Issue. ``iss_valid[p]`` and ``iss_uop[48p + 47 : 48p]`` come from the issue
registers. ``iss_uop`` per port holds operation (47:42), format (41:40),
rounding mode (39:37), destination (36:30), sources 0, 1 and 2 (29:23, 22:16,
15:9) and age (8:0). Store data leaves on ``lsu_std_valid``, ``lsu_std_tag``
(its source 0) and ``lsu_std_age``, never in the same cycle as a divide on
port 3.

Writeback tags. ``wb_valid[p]`` and ``wb_tag[7p + 6 : 7p]`` announce that the
register's value can be consumed by ops picked in this cycle. Each port
carries the tag of the op that port issued, ``L`` cycles after its pick. An op
whose destination valid bit is clear returns no ``wb_`` tag, and its writeback
slot stays unused. ``iss_uop`` carries no destination valid bit, so rename
clears it only for operations that write no FP register, which are the store
data ops. Every op on ``iss_`` therefore returns its tag, and store data on
``lsu_std_`` returns none.

LSU. ``lsu_wake_valid[p]`` and ``lsu_wake_tag[7p + 6 : 7p]`` wake a load's
destination for picks from the next cycle. ``lsu_cancel[p]`` in cycle ``c + 2``
cancels the wakeup of pipe ``p`` in cycle ``c``. After a cancel the LSU sends the
wakeup again when the data is ready. The LSU wakes a load no earlier than
cycle ``a + 5``, where ``a`` is the cycle in which rename transferred the
load. A wakeup in cycle ``a + 4`` or earlier is lost, because the D4 clear
of the load's destination in ``a + 4`` wins over it or undoes it, so the
load's consumers would wait for good.

Flush. ``flush_valid`` with ``flush_age`` drops every op younger than
``flush_age``. The op with age ``flush_age`` itself is kept. The rules on the
wakeups and tags of dropped ops are given in section Flush.

Register port. In the ``reg_clk`` domain, an access transfers in the cycle in
which ``reg_req`` and ``reg_ack`` are both high. ``reg_write``, ``reg_addr`` and
``reg_wdata`` are held with ``reg_req`` until then. ``reg_ack`` is high for one
cycle at a time, and ``reg_rdata`` is valid in that cycle for a read. It is
loaded only with an ack, so it keeps its value until the next ack. A write's
ack loads zero, and a register reset clears it. The requester may start the
next access in the cycle after the ack.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x00
     - CTRL
     - read, write
     - 0: counter enable. Bit 1 is reserved, reads zero and ignores
       writes. Reset 0x1
   * - 0x01
     - LOAD_LAT
     - read, write
     - 4:0 load-hit latency (reset 4), 13:8 load-miss latency (reset 20)
   * - 0x02
     - DIV_LAT
     - read, write
     - Divider latency of formats 0 to 3 in bits 4:0, 12:8, 20:16, 28:24.
       Reset 12, 20, 8, 28
   * - 0x03
     - CLASS_LAT0
     - read, write
     - Latency of classes 0 to 3, same layout. Reset 4, 4, 5, 6
   * - 0x04
     - CLASS_LAT1
     - read, write
     - Latency of classes 4 to 7, same layout. Reset 8, 12, 16, 3
   * - 0x08
     - SNAPSHOT
     - write
     - Any write takes a counter snapshot. Reads return 0
   * - 0x10 to 0x1A
     - Counters
     - read
     - Snapshot of: dispatched, promoted, issued on ports 0 to 3, cancelled,
       refiled, flushes, stall cycles (cycles in which rename offers an op
       and ``ren_stall`` is high), window-full cycles. 32 bits, wrapping

Unlisted bits read as zero. An access to an unlisted address is acknowledged,
reads zero and writes nothing.

The stall-cycle counter, 0x19, counts a core cycle when ``ren_stall`` is high
and at least one bit of ``ren_valid`` is high at the ports in that cycle. It
therefore gives the dispatch cycles that rename lost. A cycle in which
``ren_stall`` is high while rename offers nothing does not count, whether
rename is idle or the core is waiting for its configuration after a core
reset. The cycles before the one that begins on the second ``clk`` edge after
``rst_n`` rises (the third when the synchronizer captures late) are part of
the reset and are not counted. The count is exact to the cycle, and like the
other counts it reaches the counter shortly after its event, so take a
snapshot a few cycles after the last offer when you compare it with an
expected count.

Clocks and resets
-----------------

``clk`` is the core clock and ``reg_clk`` the register port's, asynchronous to
it. Both resets are active low and asynchronous at the port. Each goes through
a plain two-stage synchronizer on its own domain's clock and then resets every
register of that domain synchronously, because the kit's scan flops have no
asynchronous reset. A reset pulse that no edge samples is therefore missed.
Hold ``rst_n`` low across at least one rising ``clk`` edge and ``reg_rst_n``
low across at least one rising ``reg_clk`` edge, with the synchronizer flop's
setup and hold met at that edge, and keep both clocks running while a reset
is low.

Power-on. The register domain sees the core reset through a second two-stage
synchronizer on ``reg_clk``. The configuration registers (CTRL, LOAD_LAT,
DIV_LAT, CLASS_LAT0 and CLASS_LAT1) and their crossing to the core take their
reset values only on a ``reg_clk`` edge at which the register domain sees both
resets at once. At power-on, hold ``rst_n`` and ``reg_rst_n`` low together for
at least four ``reg_clk`` cycles, so that it does, and then release them in
either order. Resets of both domains that overlap in the register domain at a
later time act in the same way when they keep the limit given below under
Resets close together, and ``ren_stall`` stays high until the core has the
reset values.

Core reset alone. Every control register of the core returns to its reset
value. Data registers that are always written before they are read (payloads,
ages, tags, the age matrix, the issue data) have no reset, so ``iss_uop`` and
``lsu_std_tag`` are unknown until their first issue, while ``iss_valid`` and
``lsu_std_valid`` are low. The configuration in the core returns to the reset
values, the scoreboard to all ready, the ready-time table to all passed, and
the counters to zero. The counter snapshot is kept, so counter reads return
the last snapshot until the next one. ``ren_stall`` is high during reset and
until the core has received the configuration again from the register port,
and a cycle of this wait counts as a stall cycle only when rename offers an op
in it. The register port withholds ``reg_ack`` while it sees the core in reset
and completes the waiting access after it ends. It sees the core reset through
the second synchronizer, so at the ``func`` clock periods ``reg_ack`` can
still rise on any of the first four ``reg_clk`` edges after ``rst_n`` falls,
and a core reset shorter than one ``reg_clk`` cycle can pass without holding
any access back. A counter read is whole in either case, because the snapshot
changes only inside its own handshake. A snapshot still in progress when a
core reset begins is not lost. The core takes it after the reset, from the
counters that restarted at zero.

Register reset alone. The register port's access, acknowledge and snapshot
handshake registers return to their reset values, and ``reg_ack`` stays low.
The configuration registers keep their values, and so does the core's copy,
so the running core keeps its latencies and a read after the reset returns
the values that software wrote. No configuration transfer starts while the
register domain is in reset, and one under way completes. A snapshot in
progress is abandoned, and the register domain clears its flag of a snapshot
taken, so counter reads return zero until the next snapshot completes.
``reg_ack`` can still rise on any of the first three ``reg_clk`` edges after
``reg_rst_n`` falls, because the reset passes its synchronizer first, and it
then stays low until after the reset. The first ack after a register reset
comes on the fourth ``reg_clk`` edge after ``reg_rst_n`` rises at the earliest
(two edges for the synchronizer, one for the input register and one for the
ack). An access that is held over the register reset, with ``reg_req`` kept
high, is carried out afterwards on the kept configuration.

Resets close together. The register domain sees the core in reset for some
time after the core has left it. The core reset synchronizer's output falls
on the second ``clk`` edge after ``rst_n`` rises (the third when it captures
late). The core's request synchronizer captures a waiting request on the
next ``clk`` edge, the core takes the copy on the third edge after the fall,
and ``ren_stall`` is low from the fourth. The second synchronizer passes the
fall to the register domain on the second ``reg_clk`` edge after it (the
third when late), and a register reset that acts on that edge or earlier
still resets the configuration and its crossing. A register reset acts from
the third ``reg_clk`` edge after ``reg_rst_n`` falls (the fourth when late).
If it first acts after the core has captured the request, while the
register domain still sees the core in reset, the core takes the old copy
and runs on it, the configuration takes its reset values, and the next
transfer carries them to the running core. To avoid this, keep both of these
rules:

* When both pins are low at the same time, hold them low together for at
  least four ``reg_clk`` cycles. The two resets then act as one, as at
  power-on.
* Otherwise leave at least two ``reg_clk`` cycles from the rise of one pin to
  the fall of the other. Each reset then acts alone, because the register
  domain does not see both at once.

The rules keep the fall of ``reg_rst_n`` out of the interval from four
``reg_clk`` cycles before the rise of ``rst_n`` to two cycles after it. At the
``func`` clock periods, with each synchronizer capturing early or late,
whichever is worse, the reset values can reach the running core when
``reg_rst_n`` falls between 18.8 ns before and 8.5 ns after the rise of
``rst_n``. The interval of 20 ns before to 10 ns after therefore leaves at
least one ``clk`` cycle on each side. The second rule also keeps a register
reset that ends just before ``rst_n`` falls from meeting the core reset in
the register domain.

Both crossing handshakes are four-phase, so either side alone can be reset and
the next transfer is clean. The core reset synchronizer runs on group 0's
clock, and its output, like the register reset synchronizer's, comes straight
from a flop. ``test_mode`` changes only while ``reg_rst_n`` is low, because the
register-domain clock mux is a plain AND-OR gate and can glitch.

Configuration crossing. The register port copies its configuration into a held
register, raises a request, and keeps the copy stable until the core's
acknowledge returns. The core takes the copy when the synchronized request
rises, which is on the third ``clk`` edge after the request rises (the fourth
when its synchronizer captures late), and acknowledges on the same edge. The
register port repeats this continuously. At the ``func`` clock periods a round
takes six ``reg_clk`` cycles, or up to eight when a synchronizer captures a
change one edge late. A written value is therefore in the copy that the
register port loads within six (at most eight) ``reg_clk`` edges after the
write's ack, and the core takes that copy three or four ``clk`` cycles later.

At power-on, when ``reg_rst_n`` rises last, the request rises on the first
``reg_clk`` edge after the register reset synchronizer's output falls, which
is the third edge after ``reg_rst_n`` rises, and it carries the reset values.
The core takes them on the third or fourth ``clk`` edge after that, and
``ren_stall`` is low from the next ``clk`` edge. At the ``func`` clock periods
this is before the fourth ``reg_clk`` edge after ``reg_rst_n`` rises, or the
sixth when the synchronizers capture late. When ``rst_n`` rises last, the
request is waiting from that third edge. After a core reset alone a copy is
waiting once the reset has lasted five ``reg_clk`` cycles. In both cases the
core takes the copy on the third ``clk`` edge after its reset synchronizer's
output falls, and ``ren_stall`` is low from the fourth. After a register reset
alone the first request rises on the same third edge, or when the transfer
under way has completed, and carries the kept configuration, which the core
already holds.

Dispatch reads the latencies and ``load_hit`` in D1 for its predictions. The
latency that sets an op's writeback slot, the divider's busy count and the
prediction of its refiled destination is taken in P3, from the configuration
of the cycle in which the op is written into the window. A refile takes
``load_miss`` in the cycle in which it is chosen. Software changes latencies
only while the scheduler is empty, because ops in flight keep the slots that
they reserved.

Counter snapshot. A write to the snapshot register raises a four-phase
request. The ``reg_ack`` of that write rises on the ``reg_clk`` edge that
raises the request, and the core copies every counter into held snapshot
registers on the third ``clk`` edge after it (the fourth when its synchronizer
captures late) and acknowledges on the same edge. The snapshot registers are
written only there and have no reset. The register domain keeps a flag that
the register reset clears and the return of a snapshot's acknowledge sets. A
counter read returns zero while the flag is clear and the held copy
otherwise, so it always returns one whole snapshot. A counter read or a
snapshot write while a snapshot is in progress is acknowledged once it
completes. Other accesses are not held back. The register port registers its
inputs, so an access is acknowledged two ``reg_clk`` cycles after ``reg_req``
rises at the earliest, and exactly two when neither a core reset, a register
reset nor, for a counter read or a snapshot write, a snapshot in progress
holds it back. Each counter takes its event in the cycle given in section
Units and their interfaces, through a register, so a count lags its event by
one cycle.

Scan and the shift stagger
--------------------------

The flops are split into four groups of 22 to 27% each. Each group's clock
passes one root clock gate, whose test enable is tied low and whose enable is
``!scan_en | (phase == g)``. The two-bit phase counter runs on the ungated
``clk``, has no reset, is cleared while ``scan_en`` is low and counts while it
is high, so group 0 takes the first shift edge after ``scan_en`` rises. The
tester must give at least one ``clk`` edge with ``scan_en`` low before the first
shift, and can follow the phase on ``scan_phase``. With ``clk`` at 1 GHz each
group shifts at 250 MHz, and the groups' edges are 1 ns apart. In other modes
the root gates pass every edge. The phase counter and the latches inside the
clock gates are the only unscanned logic.

The SRAM clock gates are tested as follows. Their test enables are tied low,
and their enables are formed from scanned flops and ``scan_en``, so in shift
both gates of every SRAM are closed and shifting neither reads nor writes an
SRAM. In capture each gate's enable is the bank's functional enable. Because
the SRAM is a black box to pattern generation, a scan flop in each SRAM
wrapper captures the exclusive OR of the two gate enables, so stuck-at faults
on the enables and their gating with ``scan_en`` are observed in capture. The
gates' clock pins and outputs drive only the SRAM, and a fault there is found
by a memory test through the functional ports, not by scan. The scan shift
simulation of the final netlist checks that no SRAM clock pin toggles while
``scan_en`` is high.
In test mode the register domain runs on group 3's clock through the clock
mux.

Sixteen chains, four in each group, are stitched by placement. Chain ``c``
belongs to group ``c / 4`` and runs from ``scan_in[c]`` to ``scan_out[c]``, and no
chain leaves its group.
