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

The ``wb_`` and ``lsu_`` inputs drive the window logic directly, and
``ren_valid`` also reaches the counters' stall event register in the
south-west. Every other input is registered near its pin, and each output
comes from a flop near its pin. ``rst_n`` and ``reg_rst_n`` may change at
any time, because each goes through a two-stage synchronizer on its domain's
clock. Their least pulse width and their overlap at power-on are given in
`Resets`_.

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
after the op was on ``iss_``, which is ``L`` cycles after its pick, unless a
flush has dropped the op (see `Flush`_). A dependent op can then be picked
``L`` cycles after its producer. The result-bus calendar of each port makes
sure that no two tags are due on one port in one cycle.

An op whose destination valid bit is clear returns no ``wb_`` tag, and its
writeback slot stays unused. ``iss_uop`` carries no destination valid bit.
Rename clears destination valid only for operations that write no FP
register, which are the store data ops, so the execution cluster knows from
the operation class which ops return a tag: every op on ``iss_`` returns one,
and store data on ``lsu_std_`` returns none.

LSU
---

``lsu_wake_valid[p]`` with ``lsu_wake_tag`` in cycle ``c`` wakes a load's
destination, and the load's consumers can be picked from cycle ``c + 1``.
The wakeup is speculative. If the load misses, the LSU raises
``lsu_cancel[p]`` in cycle ``c + 2``, and in no other cycle, to cancel that
wakeup. It sends the wakeup again when the data is ready, unless a flush
has dropped the load (see `Flush`_).

The LSU wakes a load no earlier than cycle ``a + 5``, where ``a`` is the
cycle in which rename transferred the load. An earlier wakeup meets the
clear of the load's destination in D4 and is lost, so the load's consumers
would wait for good.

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
that was created before the flush. Ops accepted in cycle ``f`` are in D1
when the flush acts, so the younger ones among them are dropped.

Rename can give a dropped op's destination to a new op at once, provided
that the neighbouring units keep two rules from cycle ``f + 2`` on. The LSU
sends no wakeup, first or repeated, for a dropped load, and the execution
cluster drops the ``wb_`` tag of every dropped op that had already issued.
The block sets the scoreboard bit of every tag it receives and cannot tell a
stale tag from a new one. A wakeup or tag in ``f + 1`` or earlier is
harmless, because the new op clears the bit when it is dispatched.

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
     - Bit 0 counter enable. Bit 1 is reserved, reads zero and ignores
       writes. Reset 0x1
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
     - Window entries and ops in I that a load cancel hits, each once. Ops in
       P2 and P3 are not counted. An op picked in the cancel cycle is counted
       when it is refiled from I, so one that a flush drops in I is not
       counted
   * - 0x17
     - Counter
     - read
     - Refiles of every kind: ops hit by a cancel in the window or in I,
       stale window entries (refiled parked) and entries taken by the window
       escape. An op refiled twice counts twice
   * - 0x18
     - Counter
     - read
     - Flush events
   * - 0x19
     - Counter
     - read
     - Stall cycles: cycles in which ``ren_stall`` is high and some
       ``ren_valid`` bit is high at the ports
   * - 0x1A
     - Counter
     - read
     - Window-full cycles: cycles in which all ``WINDOW_DEPTH`` window entries
       are valid

The counters are 32 bits and wrap. A counter read returns the copy taken by
the last snapshot, or zero when no snapshot has completed since the last
register reset. The specification gives the cycle in which each counter takes
its event. Unlisted bits read as zero. An access to an unlisted
address is acknowledged, reads zero and writes nothing.

Configuration. The register port copies its configuration into a held
register, raises a four-phase request to the core and keeps the copy stable
until the core acknowledges. It repeats this continuously, so the core has a
written value within six to eight ``reg_clk`` cycles and three or four
``clk`` cycles of its acknowledge. The specification gives the exact timing,
and the stages at which an op takes its latencies. Change the latencies only
while the scheduler is empty, because ops in flight keep the writeback slots
that they reserved.

Counter snapshot. A write to SNAPSHOT raises a four-phase request. The core
copies all counters into held snapshot registers and acknowledges. A counter
read or a SNAPSHOT write is held until a snapshot in progress completes, so
a read always returns one whole snapshot. An access is acknowledged two
``reg_clk`` cycles after ``reg_req`` rises when nothing holds it back.

Resets
------

Both resets are active low and asynchronous at the port. Each goes through a
plain two-stage synchronizer and then resets its domain synchronously, so
hold ``rst_n`` low across at least one rising ``clk`` edge and ``reg_rst_n``
across at least one rising ``reg_clk`` edge. No port accepts a transfer while
the logic behind it is in reset.

Power-on. Hold ``rst_n`` and ``reg_rst_n`` low together for at least four
``reg_clk`` cycles, then release them in either order. The configuration
registers take their reset values only when the register domain sees both
resets at once, and ``ren_stall`` stays high until the core has them.

Core reset alone. Every core control register returns to its reset value,
and the counters restart from zero. ``ren_stall`` is high during the reset
and stays high until the core has received the configuration again. The
configuration itself is kept in the register domain, and the counter
snapshot is kept, so a counter read returns the last snapshot until the next
one.

Register reset alone. ``reg_ack`` stays low during the reset. The
configuration registers keep their values and the core keeps running on
them, so you can reset the register domain alone in traffic, and a read
after the reset returns the values that you wrote. Counter reads return zero
until the next snapshot.

Resets close together. The register domain sees the core in reset for up to
four ``reg_clk`` cycles after ``rst_n`` rises, while the core has already
taken the kept configuration and started on it. Do not let ``reg_rst_n``
fall from four ``reg_clk`` cycles before ``rst_n`` rises until two
``reg_clk`` cycles after it rises (20 ns before to 10 ns after at 200 MHz). A
register reset that begins there resets the configuration registers, and the
running core then receives the reset values in traffic. In general, when
both pins are low at the same time, hold them low together for at least four
``reg_clk`` cycles, and the two resets act as one, as at power-on. Otherwise
leave at least two ``reg_clk`` cycles from the rise of one pin to the fall of
the other, and each reset acts alone.

The specification gives the number of ``reg_clk`` edges at each step of both
resets.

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

Simultaneous requests
---------------------

The tables below give the outcome wherever requests meet on one resource in
one cycle, as the specification states it, and the testbench
run (``+test=NAME``) and check that cover each rule. Stage names (D1 to D4,
P1 to P3, S and I) are those of the specification's pipeline. ``flush_valid``
is high in cycle ``f``, so the flush acts in ``f + 1``. A wakeup in cycle
``c`` is cancelled in ``c + 2``. Where a case cannot occur, the row says why.
Rules that no check covers are listed in `Unchecked rules`_.

.. list-table:: Testbench checks
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it asserts
   * - Issue
     - In every run with traffic, each op on ``iss_`` or ``lsu_std_`` was
       accepted from rename and is still in flight, so it was neither
       dropped by a flush nor issued before. It carries its accepted
       payload, leaves on the port of its class, and was picked no earlier
       than each source's ``wb_`` tag or one cycle after the source's last
       uncancelled wakeup
   * - Calendar
     - In every run with traffic, no two issued ops return on one ``wb_``
       port in one cycle
   * - Divider
     - In every run with traffic, no divide issues before the latency of
       the divide ahead of it has passed
   * - Drain
     - In every run with traffic, every accepted op issues and every load
       is woken for good within a limit after rename stops
   * - Prediction
     - A contention-free op is picked in the cycle predicted from its
       sources, at most four cycles after it comes due
   * - Deadline
     - A scripted op with a slack is picked within that slack of the cycle
       in which its sources are ready
   * - Counters
     - The snapshot counters equal the testbench's counts of accepted,
       promoted (filed plus refiled), issued and flushed ops
   * - Reset
     - No op issues and ``ren_stall`` is high during a core reset.
       ``reg_ack`` is not high from six ``reg_clk`` cycles after ``rst_n``
       falls, or four after ``reg_rst_n`` falls, until the pin rises. Each
       access returns the expected value

NRB banks and promotion
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - A dispatch write, the offer or its grant, releases, refiles and the
       flush on different entries of one bank
     - All act in that cycle. A bank takes one dispatch write and makes one
       offer a cycle, and takes up to four releases and four refiles
     - ``full``: issue and drain, with each bank pair filled until
       ``ren_stall`` rises and ops refiled
   * - An entry freed (released or flushed) and dispatch
     - The free count and the lowest free entry come from the entry flops,
       so the freed entry can be written, and counts for ``ren_stall``, from
       the next cycle
     - ``full``: drain (no accepted op is lost at the stall point)
   * - A dispatch write and the offer of one bank
     - The new entry takes part in the offer from the next cycle
     - ``latency``: prediction
   * - Several due entries in one bank
     - The bank offers the oldest. A refiled entry keeps its place in the
       bank's age order
     - ``directed``: of three due entries of one bank the oldest issues
       first, on its deadline. ``throughput``: dependent chains issue at the
       rate of their dependencies
   * - More than four banks offering
     - The four oldest offers are granted and packed into lanes 0 to 3,
       oldest first
     - ``directed``: of eight offers due in one cycle the four oldest issue
       on their deadlines. ``workload``: four promotions a cycle.
       ``throughput``: the same rate at window depths 12 and 24
   * - Offers while P3 holds
     - No bank is granted. The bank of each held P2 lane reads the held
       entry again. All offers wait. The P3 lanes that find a free slot are
       written, and the others hold
     - ``full`` and ``loadmiss``: issue and drain with the window full.
       ``missed_loads``: picks at window depths 12 and 24
   * - A valid P3 lane above an invalid one
     - The valid lane takes the free slot whose rank equals the number of
       valid lanes below it, so it needs no second free slot. P3 holds only
       when fewer slots are free than it has valid lanes
     - ``p3_lanes``: the lane above a lane dropped in P3, and above a lane
       dropped in P2, is picked in the cycle that its free slot allows
   * - Two or more FMA ops in one P3 group
     - They take ports 0 and 1 alternately in lane order, continuing from
       the last FMA of the cycle before
     - ``directed``: prediction (two FMAs promoted together)
   * - A grant and a flush that drops the granted op
     - The entry is freed and the op is dropped in P2. Its bank is not held
       for it, so dispatch can write the entry from the next cycle
     - ``flush``: issue, with flush ages taken from ops that are due
   * - A flush that drops a held P2 or P3 lane
     - The bank of a dropped P2 lane reads the entry once more in the flush
       cycle and is free from the next. A dropped P3 lane still counts as a
       valid lane in the flush cycle, toward the hold and the slot ranks of
       the lanes above it, but not from the next
     - ``p3_lanes``: as above
   * - A release and a flush of one entry
     - The entry is freed. The op is on ``iss_`` or ``lsu_std_`` in
       ``f + 1`` and still issues
     - ``flush``: issue (an op on ``iss_`` in ``f + 1`` counts as issued)
   * - A refile and a flush of one entry
     - The entry is freed and the op is dropped. A refile held in the
       recovery unit when the flush reaches it is not sent
     - ``flush``: issue and drain, with flushes weighted toward cycles in
       which a cancel acts
   * - A dispatch write and a flush of one entry
     - The write takes effect. D4 writes only the ops that the flush keeps,
       into entries that are free
     - ``flush``: drain (every kept op issues)
   * - A refile and a dispatch write of one entry
     - Cannot occur. No window entry is taken for refile or escape in a
       cycle in which a flush acts, and a held refile that the flush reaches
       is dropped. A refile therefore lands only on an entry that its op
       still holds
     - None
   * - A grant and a refile of one entry
     - Cannot occur. A refiled entry stays in flight until the refile lands
       and is offered from the next cycle at the earliest
     - ``loadmiss``: counters over 17,000 refiles
   * - A release and a refile of one entry
     - Cannot occur. An op in I either issues and releases its entry in the
       next cycle, or is refiled
     - ``loadmiss``: issue (no op issues twice) and counters

Writeback slots and the divider
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - Two ops due on one ``wb_`` port in one cycle
     - Cannot occur. An op of latency ``L`` in S requests only if slot ``L``
       of its port's calendar is free and is not the slot of the op now in
       I. The slot is marked in I. Each of the four ports has its own
       calendar
     - Every run: calendar
   * - An op in S and an op in I that is cancelled or flushed in that cycle
     - The op in I still blocks its slot, and the divider if it is a
       divide, for the ops in S in that cycle. It marks no slot, so the slot
       is free from the next cycle
     - None
   * - Store data on port 3
     - It reserves no slot and does not wait for one
     - ``workload``: four issues a cycle with store data on port 3
   * - A divide in S while the divider is busy
     - The divider is claimed by the grant. No divide is picked while a
       divide is in I or the busy count of the last issued divide runs, so
       after a pick in ``s`` with latency ``L`` the next divide is picked in
       ``s + L`` at the earliest
     - Every run: divider. ``divide``: back-to-back divides, and a divide
       behind a missed load
   * - A divide cancelled or flushed in I
     - The divider is free from the next cycle
     - ``loadmiss``: deadline for divides of latency 28 cancelled in I. The
       flush case is unchecked
   * - A divide and store data requesting port 3
     - The divide is granted
     - ``divide``: ports 0 to 2 keep pace with their traffic beside the
       divides, and rename accepts at least 3,300 of their ops in 1,200
       cycles
   * - A divide flushed after D3
     - Dispatch has already moved its divider-free cycle, and the move
       stands. This affects predictions only
     - None
   * - Long FMA chains that put three FMAs, or three FMA results, in one
       predicted cycle
     - Dispatch predicts the third FMA up to three cycles later, where an
       FMA port and an FMA writeback slot are left (specification,
       Prediction), so its consumers do not wait in the window for it
     - ``late_fmas``: 5,000 picks allowed in cycles 1,000 to 4,000, at least
       4,500 at window depths 12 and 24 (``make bench-depths``)

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - A ``wb_`` tag in cycle ``c``
     - Consumers can be picked from ``c``, in whatever stage they are. P2,
       P3 and S compare their sources with the tag in that cycle, and a
       consumer in D1 to D4 finds the bit set when it reaches P2
     - ``directed``: prediction and issue, with the tag in each stage of
       the consumer
   * - An LSU wakeup in cycle ``c``
     - Consumers can be picked from ``c + 1``, in whatever stage they are
     - ``directed``: as above
   * - Two announcements of one register in one cycle (two ``wb_`` ports,
       or ``wb_`` and a load pipe)
     - Not allowed. A register has one producer in flight
     - None
   * - A D4 clear and a ``wb_`` tag, LSU wakeup or cancel of one register
     - The bit is cleared, because the register was reallocated
     - None
   * - A cancel and a new LSU wakeup of one register
     - The bit is set. Consumers in P2 and P3 are ready through the new
       wakeup. A window entry or an op in I that the cancel hits is refiled
       all the same
     - None
   * - A cancel of a wakeup whose load a flush has dropped
     - The bit is cleared
     - None
   * - A D2 read of a tag that a group in D3 or D4 writes
     - The ready cycle of the youngest such lane replaces the table's
     - ``directed``: prediction, on chains across consecutive groups
   * - Ready-time table writes to one tag
     - Of the D4 writes the highest lane wins. A D4 write wins over a
       recovery write, and recovery port 1 over port 0. After two cancels in
       one cycle both recovery writes go to the missed loads, so no refiled
       op updates its prediction in that cycle
     - None

Load cancels
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - A cancel with the consumer in P2 or P3
     - The source that the wakeup made ready is not ready. The op goes on
       into the window and is parked after its first cycle there, unless
       the load has been woken again
     - ``loadmiss``: issue and drain, with consumers in P2, P3, the window,
       S and I at the cancel, and in each P2 lane
   * - A consumer of a missed load, or of an op that a cancel refiled, that
       comes due on its earlier prediction
     - It reaches the window with the source late and not ready, and is
       parked after its first cycle there, so it comes back when the load is
       woken. It is counted as refiled, not as cancelled. A consumer
       predicted after the miss is woken in its first cycle and stays
     - ``missed_loads``: picks in cycles 1,000 to 4,000 at window depths 12
       and 24 (``make bench-depths``)
   * - A load whose data comes later than ``load_miss`` predicts after a
       cancel
     - Consumers refiled at ``now + load_miss`` come back before the data,
       are parked after their first cycle in the window and come back when
       the load is woken
     - ``slow_data``: as ``missed_loads``, with ``load_miss`` 30 and the
       data 60 cycles after the cancel
   * - A load woken later than ``load_hit`` predicts, without a cancel
     - Its consumers wait in the window for the wakeup while P3 does not
       hold. After a cycle in which P3 held, those past their first cycle
       in the window are parked and come back when the load is woken
     - ``late_loads``: as ``missed_loads``, with the load woken once, 68
       cycles after it transfers; ``random`` and ``latency``: loads woken up
       to ten and six cycles late
   * - A cancel with the consumer in the window and not picked
     - The entry becomes refile-pending, stops requesting, and is freed when
       a refile port takes it. It is refiled at the choice cycle's
       ``now + load_miss``, not parked, so the op is not picked before that
       stamp even when the load's data comes first
     - ``loadmiss``: as above; ``hit_stamp``: with ``load_miss`` 30 and the
       data three cycles after the cancel, four consumers hit in the window
       and two refiled from I are picked in the 31st to 38th cycle after the
       cancel
   * - A cancel with the consumer picked in the cancel cycle
     - The entry is freed, and its grant carries a cancel flag, so the op is
       refiled in I
     - ``loadmiss``: as above
   * - A cancel with the consumer in I
     - The issue registers are not loaded, no slot is marked, a divide frees
       the divider, and the op is refiled at ``now + load_miss``
     - ``loadmiss``: as above, and deadline for divides
   * - Two cancels in one cycle
     - Each acts on the ops that carry the mark of its own pipe's wakeup,
       and both bits are cleared
     - ``loadmiss``: issue and drain under random traffic on both pipes
       (not directed)
   * - P3 held with no window entry requesting
     - After four such cycles the youngest valid entry stops requesting and
       is refiled on refile port 0. While the hold lasts, one entry is
       refiled every five cycles. The escape acts whatever CTRL holds
     - ``escape_off``: with CTRL written 0x1, sixteen consumers of an op
       refiled from I fill the window, and every op issues after the load's
       second wakeup
   * - More than four refiles in one cycle
     - Refiles from I go first, each on the refile port of its issue port,
       then refile-pending entries in entry order. The others wait. The
       escape takes port 0 only when no other refile waits
     - ``loadmiss``: deadline and drain, with up to twelve entries hit by
       one cancel and a missed load with 28 consumers

Flushes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - A flush and a cancel, refile, dispatch, promotion or issue of one op
     - The flush wins. The op is dropped, its NRB entry is freed, and it is
       neither refiled nor issued. An op moving between two stages in
       ``f + 1`` is dropped too. Ops that the flush keeps are cancelled and
       refiled as usual
     - ``flush``: issue and drain, with flushes weighted toward cycles in
       which a cancel acts
   * - Ops on ``iss_`` or ``lsu_std_`` in ``f + 1`` or earlier
     - They issue, and their NRB entries are freed
     - ``flush``: issue
   * - A rename group accepted in cycle ``f``
     - It is in D1 when the flush acts, and its ops younger than
       ``flush_age`` are dropped. A group accepted in ``f + 1`` is kept
     - ``flush``: drain for groups from ``f + 1``. The group of cycle ``f``
       is unchecked
   * - Refile-pending entries and the escape in ``f + 1``
     - No entry is taken. Pending entries that the flush keeps are taken
       from ``f + 2``
     - None
   * - Flushes in consecutive cycles
     - Each acts in the cycle after its own ``flush_valid``, on the ops
       present then
     - ``flush``: issue and drain, with up to three flushes in flight
   * - An LSU wakeup for a load that the flush drops
     - A wakeup in ``f + 1`` or earlier sets the bit, and its cancel, if one
       follows, clears it. From ``f + 2`` on the LSU must send no wakeup
       for the load
     - ``flush``: issue and drain, with wakeups up to ``f + 1`` and their
       cancels. The rule from ``f + 2`` is unchecked
   * - A ``wb_`` tag of a dropped op that had already issued
     - The execution cluster must drop it, because the tag would set the
       bit of a register that a new op may hold
     - None

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Check
   * - A register access during a core reset
     - ``reg_ack`` is withheld, and the access completes after the reset
       with the configuration that the register domain kept. The register
       domain learns of the reset through two synchronizers, so an access
       can still complete in the first four ``reg_clk`` cycles after
       ``rst_n`` falls
     - ``core_reset``: reset, and the withheld read returns the programmed
       value
   * - A counter read waiting for a snapshot when a core reset begins
     - It is not lost, and completes after the reset at the latest
     - ``core_reset``: the read completes
   * - The first register access after a core reset
     - It is acknowledged once the register domain sees the core out of
       reset, and reads the kept configuration
     - ``core_reset``: the first read returns the programmed value
   * - The first rename offer after a core reset
     - ``ren_stall`` is high during the reset and until the configuration
       has arrived, and the offer transfers in the first cycle in which it
       is low. The counters restart from zero
     - ``core_reset``: reset (also with the register domain held in reset
       for 300 cycles), the first group transfers and issues, and counters
   * - A register access during a register reset
     - ``reg_ack`` stays low and the access is not performed. If you keep
       ``reg_req`` high it is performed after the reset, on the kept
       configuration. ``reg_ack`` can still rise in the first three
       ``reg_clk`` cycles after ``reg_rst_n`` falls. The core keeps running
       on its latencies
     - ``reg_reset``: reset, and ops keep issuing during the reset.
       ``reg_reset_traffic``: traffic of every class on written latencies
       through a register reset, with the calendar and divider checks
   * - The first register access after a register reset
     - It is acknowledged four ``reg_clk`` edges after ``reg_rst_n`` rises
       at the earliest. The configuration reads the values written before
       the reset. Counter reads return zero until the next snapshot
     - ``reg_reset``: the first read after the reset, no acknowledge before
       the fourth edge, the read-back of every configuration register and
       zero in every counter before the next snapshot
   * - A counter read after a core reset
     - It returns the last snapshot, which the core reset leaves alone
     - ``core_reset``: a counter read after the reset returns the snapshot
       taken before it. The sign-off command's crossing check, with the
       snapshot copy's waiver
   * - A counter read or snapshot write while a snapshot is in progress
     - It is acknowledged when the snapshot completes. Other accesses are
       not held back
     - ``regport``: a read after a snapshot returns the new copy, and a
       write during the snapshot takes effect

Unchecked rules
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Why unchecked
   * - The LSU sends no wakeup for a dropped load from ``f + 2`` on
     - A rule on the LSU. The Murphi message model fails without it
       (counterexample 2). The testbench's LSU keeps it, and its rename does
       not reuse the register while a wakeup may still come
   * - The execution cluster drops the ``wb_`` tag of a dropped op
     - A rule on the execution cluster. The Murphi message model fails
       without it (counterexample 3). The testbench's cluster returns every
       tag, and its rename holds the register until the tag has returned
   * - One announcement of a register a cycle
     - A rule on your side, which the testbench never breaks
   * - A D4 clear against a set of one register
     - The testbench reuses a register only after its last tag or wakeup
   * - A cancel against a new wakeup of one register
     - The testbench's LSU sends a load's next wakeup at least four cycles
       after the missed one
   * - A cancel or wakeup for a load that a flush dropped
     - It has no effect at the ports until the register is dispatched
       again, and D4 then clears the bit
   * - A cancelled or flushed op in I still blocks S
     - It delays an op by a cycle at most, and the calendar and divider
       checks look only for double bookings
   * - A divide flushed in I frees the divider
     - No run times a divide against a flushed one
   * - The divider-free cycle of a flushed divide, and the ready-time table
       priorities
     - They shape predictions only, and the testbench never writes one
       register twice in a cycle
   * - A flush of a held P2 or P3 lane
     - No run is arranged to flush while P3 holds
   * - No refile is taken while a flush acts
     - ``flush`` passes with the rule, but no run was seen to fail without
       it
   * - The two resets kept together or apart (`Resets`_)
     - A rule on your side. The testbench holds both pins low together at
       power-on and resets each domain alone far from the other, so no run
       places a register reset in the interval around the rise of ``rst_n``
   * - A group accepted in cycle ``f``
     - The testbench sends nothing while ``flush_valid`` is high
   * - Oldest-first promotion within a bank and across banks
     - ``throughput`` measures its effect on dependent traffic, but no check
       compares the order of grants with the ages
   * - An access held over a register reset
     - The testbench withdraws its request during a register reset
   * - ``reg_ack`` up to four (core) or three (register) ``reg_clk``
       cycles after the reset pin falls
     - The reset check starts six and four cycles after the fall
