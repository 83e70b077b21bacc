argenteuil-fps interface
========================

The scheduler takes up to four micro-ops a cycle from rename, issues up to
four a cycle to the FP execution cluster and the LSU, and hears back from
them through writeback tags and load wakeups. The rename, issue, writeback,
LSU and flush ports are synchronous to ``clk``. The register port runs on
``reg_clk``, which is asynchronous to ``clk``. The scan ports are used in the
``shift`` and ``capture`` modes only. Each port name starts with the prefix
of its interface.

Ports
-----

In the tables below, the budget is the share of the clock period that the
logic outside the block may take (see `Port timing`_). Edges are those of the
block outline.

.. list-table:: Rename
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``ren_valid``
     - 4
     - in
     - north
     - ``clk``
     - 45% (529 ps)
     - Lane ``g`` offers an op
   * - ``ren_uop``
     - 220
     - in
     - north
     - ``clk``
     - 45% (529 ps)
     - Four 55-bit lanes, lane ``g`` in bits ``55g + 54`` to ``55g``
   * - ``ren_stall``
     - 1
     - out
     - north
     - ``clk``
     - 45% (529 ps)
     - No lane transfers in this cycle

.. list-table:: Issue
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``iss_valid``
     - 4
     - out
     - south
     - ``clk``
     - 40% (470 ps)
     - Port ``p`` issues an op in this cycle
   * - ``iss_uop``
     - 192
     - out
     - south
     - ``clk``
     - 40% (470 ps)
     - Four 48-bit ops, port ``p`` in bits ``48p + 47`` to ``48p``

.. list-table:: Writeback tags
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``wb_valid``
     - 4
     - in
     - south
     - ``clk``
     - 40% (470 ps)
     - Writeback port ``p`` announces a tag
   * - ``wb_tag``
     - 28
     - in
     - south
     - ``clk``
     - 40% (470 ps)
     - Tag of port ``p`` in bits ``7p + 6`` to ``7p``

.. list-table:: LSU
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``lsu_wake_valid``
     - 2
     - in
     - east
     - ``clk``
     - 65% (764 ps)
     - Load pipe ``p`` wakes a destination
   * - ``lsu_wake_tag``
     - 14
     - in
     - east
     - ``clk``
     - 65% (764 ps)
     - Tag of pipe ``p`` in bits ``7p + 6`` to ``7p``
   * - ``lsu_cancel``
     - 2
     - in
     - east
     - ``clk``
     - 65% (764 ps)
     - The wakeup of pipe ``p`` two cycles ago missed
   * - ``lsu_std_valid``
     - 1
     - out
     - east
     - ``clk``
     - 65% (764 ps)
     - A store-data op issues in this cycle
   * - ``lsu_std_tag``
     - 7
     - out
     - east
     - ``clk``
     - 65% (764 ps)
     - Data register of the store (its source 0)
   * - ``lsu_std_age``
     - 9
     - out
     - east
     - ``clk``
     - 65% (764 ps)
     - Age of the store

.. list-table:: Flush
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``flush_valid``
     - 1
     - in
     - west
     - ``clk``
     - 50% (588 ps)
     - The ROB flushes in this cycle
   * - ``flush_age``
     - 9
     - in
     - west
     - ``clk``
     - 50% (588 ps)
     - Every op younger than this age is dropped

.. list-table:: Register port
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``reg_clk``
     - 1
     - in
     - west
     -
     -
     - Register port clock, 200 MHz
   * - ``reg_rst_n``
     - 1
     - in
     - west
     - none
     - asynchronous
     - Register domain reset, active low
   * - ``reg_req``
     - 1
     - in
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - An access is requested
   * - ``reg_write``
     - 1
     - in
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - The access is a write
   * - ``reg_addr``
     - 8
     - in
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - Word address
   * - ``reg_wdata``
     - 32
     - in
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - The access completes in this cycle
   * - ``reg_rdata``
     - 32
     - out
     - west
     - ``reg_clk``
     - 50% (2,500 ps)
     - Read data, valid with ``reg_ack``

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 18 7 7 7 7 16 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     -
     - Core clock, 850 MHz in ``func``
   * - ``rst_n``
     - 1
     - in
     - west
     - none
     - asynchronous
     - Core reset, active low
   * - ``test_mode``
     - 1
     - in
     - west
     - none
     - static
     - High in ``shift`` and ``capture``
   * - ``scan_en``
     - 1
     - in
     - west
     - ``clk`` in ``capture``
     - 50% in ``capture`` (2,000 ps)
     - High to shift. Constant in ``func`` (low) and ``shift`` (high)
   * - ``scan_in``
     - 16
     - in
     - west
     - ``shift_clk`` of the chain's group in ``shift``, ``clk`` in ``capture``
     - 50% (2,000 ps)
     - Input of chain ``c``
   * - ``scan_out``
     - 16
     - out
     - west
     - as ``scan_in``
     - 50% (2,000 ps)
     - Output of chain ``c``
   * - ``scan_phase``
     - 2
     - out
     - west
     - ``clk``
     - 50% (500 ps in ``shift``, 2,000 ps in ``capture``)
     - The stagger group that takes the next shift edge

Port timing
-----------

A budget is the delay that the outside logic may use. An input arrives at
most that long after the clock edge, and an output is valid at least that
long before the next edge. Both are counted from the mean arrival of the
clock at the block's registers. The minimum delays are zero, so an input may
change right after the edge, and an output does not change before the edge.
Timing assumes that a ``BUFx4_ASAP7_75t_R`` drives each input and that each
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Share of the period
     - ``func`` (1,176 ps)
     - ``capture`` (4,000 ps)
   * - Rename
     - in and out
     - 45%
     - 529 ps
     - 1,800 ps
   * - Issue
     - out
     - 40%
     - 470 ps
     - 1,600 ps
   * - Writeback tags
     - in
     - 40%
     - 470 ps
     - 1,600 ps
   * - LSU
     - in and out
     - 65%
     - 764 ps
     - 2,600 ps
   * - Flush
     - in
     - 50%
     - 588 ps
     - 2,000 ps
   * - Register port
     - in and out
     - 50% of ``reg_clk`` (5,000 ps) in ``func``, of ``clk`` in ``capture``
     - 2,500 ps
     - 2,000 ps
   * - Scan
     - in and out
     - 50% in ``shift`` and ``capture``
     -
     - 2,000 ps

In ``shift`` the scan ports are timed against their group's shift clock,
which has a period of 4,000 ps, so their budget is 2,000 ps. ``scan_phase``
is timed against ``clk``, whose period is 1,000 ps in ``shift``, so its
budget is 500 ps. The functional ports carry nothing in ``shift``, because
the neighbouring blocks shift too, and are not timed there.

The ``wb_`` and ``lsu_`` inputs drive the window logic directly. Every other
input is registered near its pin, and each output comes from a flop near its
pin. ``rst_n`` and ``reg_rst_n`` may change at any time, because each goes
through a two-stage synchronizer on its domain's clock.

Ops, ages and latencies
-----------------------

Physical register tags are 7 bits (128 FP registers). An age is the 9-bit ROB
index with its wrap bit. Op A is younger than op B when ``(A - B) mod 512``
lies in 1 to 255, so at most 256 ops are in flight.

The latency ``L`` of an op is the number of cycles from the cycle in which it
is picked to the cycle in which its tag arrives on ``wb_``. For a divide it
is the divider latency of its format. For the other classes except store data
and FP load it is the latency table entry of its latency class. Valid
latencies are 3 to 31. Store data has no latency.

Rename
------

A lane transfers in a cycle in which ``ren_valid[g]`` is high and
``ren_stall`` is low. The lanes of one cycle form a group, lane 0 oldest, and
any subset of lanes may be valid. Ages increase with lane order and from
group to group. An op that is offered while ``ren_stall`` is high does not
transfer.

``ren_stall`` is a registered output. It is high in cycle ``t + 1`` when, in
cycle ``t``, the free NRB entries of some lane pair (banks ``2g`` and
``2g + 1``) less that pair's ops in D1 to D4 are fewer than six. It is also
high during core reset and until the core has received the configuration.
An accepted op does not wait in D1 to D4.

Each 55-bit lane holds the age and the 46-bit payload.

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - 54:46
     - Age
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

A source whose valid bit is clear is ready from the start. A store-data op
carries its data register in source 0 and has no destination. An FP load is
not filed. Its destination is predicted ready at ``now + load_hit`` and
becomes ready when the LSU wakes it.

Issue
-----

Ports 0 and 1 issue FMA ops, which are given to port 0 or 1 alternately.
Port 2 issues add and convert ops (and classes 5 to 7). Port 3 issues
divides on ``iss_`` and store data on ``lsu_std_``, one op a cycle, so
``iss_valid[3]`` and ``lsu_std_valid`` are not high together. Each port
issues at most one op a cycle.

``iss_valid[p]`` and the 48-bit field of ``iss_uop`` come straight from the
issue registers. An op picked in cycle ``s`` is on ``iss_`` in cycle
``s + 2``.

.. list-table::
   :header-rows: 1

   * - ``iss_uop`` bits of a port
     - Field
   * - 47:42
     - Operation
   * - 41:40
     - Format
   * - 39:37
     - Rounding mode
   * - 36:30
     - Destination tag
   * - 29:23, 22:16, 15:9
     - Source tags 0, 1 and 2
   * - 8:0
     - Age

No issue depends on an unconfirmed load wakeup, so the block has no output
that kills an issued op. The divider is not pipelined. After a divide is
picked in cycle ``s`` with latency ``L``, no divide is picked before cycle
``s + L``.

Writeback tags
--------------

``wb_valid[p]`` with its tag announces that the register's value can be
consumed by ops picked in this cycle. The execution cluster must return the
tag of an op issued on port ``p`` on ``wb_`` port ``p``, ``L - 2`` cycles
after the op was on ``iss_``, which is ``L`` cycles after its pick. A
dependent op can then be picked ``L`` cycles after its producer. The
result-bus calendar of each port makes sure that no two tags are due on one
port in one cycle.

LSU
---

``lsu_wake_valid[p]`` with ``lsu_wake_tag`` in cycle ``c`` wakes a load's
destination, and the load's consumers can be picked from cycle ``c + 1``.
The wakeup is speculative. If the load misses, the LSU raises
``lsu_cancel[p]`` in cycle ``c + 2``, and in no other cycle, to cancel that
wakeup. It sends the wakeup again when the data is ready.

A store-data op leaves on ``lsu_std_valid``, ``lsu_std_tag`` and
``lsu_std_age`` from the issue registers, two cycles after its pick. It
returns no tag.

Flush
-----

``flush_valid`` and ``flush_age`` in cycle ``f`` are registered at the west
edge. In cycle ``f + 1`` every op younger than ``flush_age`` is dropped from
all stages, from D1 to the issue stage, and the NRB entries of the dropped
ops are freed. The op whose age is ``flush_age`` is kept. An op that is on ``iss_`` or
``lsu_std_`` in cycle ``f + 1`` or earlier had left the issue stage before
the flush acted and still issues.

From cycle ``f`` on, rename must not send an op younger than ``flush_age``
that was created before the flush.

Register port
-------------

An access transfers in the ``reg_clk`` cycle in which ``reg_req`` and
``reg_ack`` are both high. ``reg_write``, ``reg_addr`` and ``reg_wdata``
are held with ``reg_req`` until then. ``reg_ack`` is high for one cycle at a
time, and ``reg_rdata`` is valid in that cycle for a read. You may start the
next access in the cycle after the acknowledge.

.. list-table:: Registers (word addresses)
   :header-rows: 1
   :widths: 14 14 12 60

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x00
     - CTRL
     - read, write
     - Bit 0 counter enable, bit 1 window escape enable. Reset 0x3
   * - 0x01
     - LOAD_LAT
     - read, write
     - Bits 4:0 load-hit latency (reset 4), bits 13:8 load-miss latency
       (reset 20)
   * - 0x02
     - DIV_LAT
     - read, write
     - Divider latency of formats 0 to 3 in bits 4:0, 12:8, 20:16 and 28:24.
       Reset 12, 20, 8 and 28
   * - 0x03
     - CLASS_LAT0
     - read, write
     - Latency of latency classes 0 to 3, same layout. Reset 4, 4, 5 and 6
   * - 0x04
     - CLASS_LAT1
     - read, write
     - Latency of latency classes 4 to 7, same layout. Reset 8, 12, 16 and 3
   * - 0x08
     - SNAPSHOT
     - write
     - Any write takes a counter snapshot. Reads return 0
   * - 0x10
     - Counter
     - read
     - Ops accepted from rename, FP loads included
   * - 0x11
     - Counter
     - read
     - Ops promoted
   * - 0x12 to 0x15
     - Counters
     - read
     - Ops issued on ports 0 to 3 (port 3 counts divides and store data)
   * - 0x16
     - Counter
     - read
     - Ops hit by a load cancel
   * - 0x17
     - Counter
     - read
     - Ops refiled
   * - 0x18
     - Counter
     - read
     - Flush events
   * - 0x19
     - Counter
     - read
     - Stall cycles
   * - 0x1A
     - Counter
     - read
     - Window-full cycles

The counters are 32 bits and wrap. A counter read returns the copy taken by
the last snapshot. Unlisted bits read as zero. An access to an unlisted
address is acknowledged, reads zero and writes nothing.

Configuration. The register port copies its configuration into a held
register, raises a four-phase request to the core and keeps the copy stable
until the core acknowledges. It repeats this continuously, so the core has
new values within about six ``reg_clk`` cycles of a write. A latency change
applies to ops picked after the core has taken it. Change the latencies only
while the scheduler is empty, because ops in flight keep the writeback slots
that they reserved.

Counter snapshot. A write to SNAPSHOT raises a four-phase request. The core
copies all counters into held snapshot registers and acknowledges.

Resets
------

Both resets are active low and asynchronous at the port. Each goes through a
two-stage synchronizer and then resets its domain synchronously. No port
accepts a transfer while the logic behind it is in reset.

Core reset alone. Every core register returns to its reset value.
``ren_stall`` is high during the reset and stays high until the core has
received the configuration again. The configuration itself is kept in the
register domain.

Register reset alone. The register port's registers return to their reset
values and ``reg_ack`` stays low. The core keeps running with its present
configuration and applies the reset values at the next transfer.

Simultaneous requests
---------------------

The table gives the outcome wherever two requests meet on one resource or
address. Stage names (D1 to D4, P1 to P3, S and I) are those of the
specification's pipeline.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A flush and a cancel, refile, dispatch, promotion or issue of the same
       op in one cycle
     - The flush wins. The op is dropped, its NRB entry is freed, and it is
       neither refiled nor issued. An op moving between two stages in that
       cycle is dropped too
   * - An LSU wakeup and a ``wb_`` tag for one tag in one cycle
     - Both set the tag's scoreboard bit. A consumer can be picked in that
       cycle through its match with the ``wb_`` tag
   * - Two cancels in one cycle
     - Each acts on the ops that carry the mark of its pipe's wakeup two
       cycles before. Both scoreboard bits are cleared. The missed loads'
       destinations take both recovery writes of the ready-time table, so no
       refiled op updates its prediction in that cycle
   * - A cancel whose wakeup's consumer is in P2 or P3
     - The source that the wakeup made ready is not ready. The op goes on
       into the window and waits for the load's next wakeup
   * - A cancel whose wakeup's consumer is in the window (S) and not picked
     - The entry becomes refile-pending, stops requesting, and is freed when a
       refile port takes it
   * - A cancel whose wakeup's consumer is picked in the cancel cycle
     - The entry is freed, and its grant is registered with a cancel flag, so
       the op is refiled in the issue stage
   * - A cancel whose wakeup's consumer is in the issue stage
     - The issue registers are not loaded, no calendar slot is taken, and the
       op is refiled at ``now + load_miss``. A cancelled divide frees the
       divider
   * - More refiles than the four refile ports in one cycle
     - Issue-stage refiles go first, then refile-pending window entries in
       entry order. The others wait
   * - A divide and a store-data op requesting port 3
     - The older op is granted. A divide requests only while the divider is
       free
   * - An op in select and the op in the issue stage due on one writeback
       port in one cycle
     - The op in select does not request, and waits for a free slot
   * - Four ready-time table writes from dispatch to one tag
     - The highest lane wins
   * - Dispatch and recovery writes to one ready-time table entry
     - The dispatch write wins
   * - A D2 read of a tag that a group in D3 or D4 writes
     - The ready cycle of the youngest such lane replaces the table's
   * - A D4 clear and a wakeup set of one scoreboard bit
     - The clear wins, because the register was reallocated
   * - More than four NRB banks offering in P1
     - Four are granted, from a rotating start bank
   * - A P3 lane with no free window slot
     - P3 and P2 hold all their lanes, and P1 grants nothing
   * - A counter read while a snapshot is in progress
     - It is acknowledged when the snapshot completes
   * - A register access while the core is in reset
     - ``reg_ack`` is withheld. The access completes after the core reset
       ends
   * - The first rename offer after core reset ends
     - It transfers in the first cycle in which ``ren_stall`` is low, once
       the configuration has arrived
   * - The first register access after register reset ends
     - It is acknowledged once the register domain has left reset, and the
       configuration registers read their reset values

Scan
----

In ``shift`` and ``capture`` hold ``test_mode`` high. The flops form sixteen
chains in four stagger groups. Chain ``c`` belongs to group ``c / 4`` and
runs from ``scan_in[c]`` to ``scan_out[c]``. No chain leaves its group.

In ``shift`` ``clk`` runs at 1 GHz and ``scan_en`` is high. The clock edges
go to the four groups in turn, so each group shifts at 250 MHz and the
groups' edges are 1 ns apart. A two-bit phase counter on ``clk`` is cleared
while ``scan_en`` is low and counts while it is high, so group 0 takes the
first shift edge after ``scan_en`` rises. Give at least one ``clk`` edge
with ``scan_en`` low before the first shift. ``scan_phase`` shows the
counter, which is the group that takes the next edge.

In ``capture`` all four groups run on ``clk`` with a 4 ns period, and the
register domain runs on group 3's clock.
