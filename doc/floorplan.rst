argenteuil-fps floorplan and clocking
=====================================

The block is built flat in ASAP7. Ops flow from north to south. Rename enters
on the north edge, the NRB with its eight SRAMs fills the middle, and the
window, select and issue registers sit along the south edge, next to the FP
execution cluster. The LSU is to the east, and the flush, the register port,
the clocks, the resets and the scan ports come in from the west.

.. figure:: floorplan.png
   :width: 100%

   The layout of ``make final`` at commit 2745cc9 (run 012, release 1.1),
   drawn by ``scripts/unit_picture.py --flow``. Cells are coloured by their
   top-level unit as in the README picture. The arrows follow an op from the
   rename lanes through dispatch into the NRB, and after promotion from the
   window out to the FP execution cluster, with the LSU ports on the east
   edge. They join the centres of the units and are not wires. Each bank's
   logic stands beside its SRAM, held there by the placement regions below;
   in release 1.0 all eight banks stood in the west half.

Outline
-------

The core is a 3:2 rectangle, wide side north and south, at 48% starting
utilization, frozen at RTL freeze from the synthesis of that RTL (run 003).

.. list-table::
   :header-rows: 1

   * - Item
     - At RTL freeze
     - Area
   * - Flops, at their scan twin's size
     - 11,072
     - part of the cell area
   * - Cells in all
     - 85,130 from synthesis
     - 11,984 um2
   * - SRAMs
     - Eight ``fakeregfile_32x46`` at 6.08 x 16.8 um
     - 817 um2
   * - Total
     -
     - 12,801 um2

At 48% the core needs 12,801 / 0.48 = 26,670 um2. With a 3:2 aspect this is
494 rows of 0.27 um and 3,705 sites of 0.054 um, a core of
200.07 x 133.38 um, inset by 2.16 um in a die of 204.39 x 137.70 um. The
plan's estimate had been about 152 x 101 um for about 49,000 cells. The
design came out at about 85,000 cells from synthesis and 97,000 placed,
mostly in the eight NRB banks (about 3,700 cells each), the twelve-read
ready-time table (about 20,000) and the window, whose depth is set to its
least value of 12 for that reason.

The outline stays as frozen. The banks' age order for oldest-first
promotion (3,968 flops and their pick logic, run 025) brings the cells to
14,572 um2 at the floorplan, so the same core starts at 57.7% instead of
48%, and the placed design stands at about 62%, above the 60% that the
project's placed-figures check allows. It routes without violations, and
banks 1, 2 and 5 keep their regions through the second placement to stay
beside their SRAMs.

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - North
     - About 25% (33 um)
     - Rename pins and D1 registers, lane 0 west to lane 3 east, D2 to D4
       and the ready-time table
   * - Middle
     - About 45% (60 um)
     - Four SRAM pairs, each bank's entry flops and pick logic, and the hold
       buffers of the SRAM inputs
   * - South
     - About 30% (40 um)
     - Promotion crossbar and scoreboard, window and select toward the east,
       calendars, issue registers along the south edge, recovery in the
       south-east and the register port in the south-west

The scoreboard sits in the south band, because its twelve P2 lookups and its
``wb_`` and LSU sets start there, while the D4 clears from the north are
registered. With the banks held by their SRAMs (release 1.1) the placer put
it in the middle band between banks 5 and 6, 26 um west
of its place in release 1.0, and the LSU wakeup path into it is the worst
setup path (run 011).

The middle band is split into four columns, each a quarter of the core
width (50 um) and one for each rename lane. Column ``g`` holds SRAM pair
``g`` (banks ``2g`` and ``2g + 1``) and each pair's entry flops (2 banks x
32 entries x 19 bits, about 1,220 flops) and pick logic, held there by the
placement regions below.

SRAMs
-----

Each pair stands back to back in the middle of its column. Bank ``2g`` is
placed at R0 with its pins facing west, and bank ``2g + 1`` at MY with its
pins facing east, so each bank's pin edge faces its entry flops. A pair
is 12.2 um wide and 16.8 um tall, which leaves channels of about 38 um
between pairs against the required 14 um. Keep rows free beside each pin
edge for the hold buffers that the SRAM inputs need at the fast corner
(about 50 ps, which is about five buffers an input).

Placement regions
-----------------

In release 1.0 (run 010) the placer had only its density target, and it put
the logic of all eight banks in the west half, 31.8 to 161.1 um from the
centres of their SRAMs. ``scripts/unit_nets.py`` counts the nets between
units on that layout (run 011 holds its tables). A bank's logic shares far
more nets with the other banks (up to 430 with one of them: the promotion's
pick and read crossbar and dispatch's bank choice join them) and with
dispatch, promotion and recovery than with its own SRAM (about 100). Of an
SRAM's 150 signal pins, 52 take write data, address and enable from
dispatch, 46 give read data to the promotion crossbar and 46 mask pins are
tied high; only the read address and enable come from the bank's logic. So the
eight banks pull together into one cluster. The units with pins take the
edges (dispatch and the ready-time table under the rename pins, the window
over the issue pins, the scoreboard at the LSU pins), and leave the cluster
the west half, which has few pins. Placed with its SRAMs free, the placer
draws them toward the middle, between dispatch and promotion.

Synthesis flattens the units, so most of a bank's cells carry no bank name.
The placement stage writes the netlist and ``scripts/units.py`` assigns
each cell its unit: flops, SRAMs and clock gates by their names, every other
cell through the netlist, by the unit that most of its named neighbours
have. The layout pictures and the placed-figures check use the same
assignment. Keeping the hierarchy in synthesis would have changed the
netlist, its size and its timing, so it was not used.

``flow/regions.tcl``, sourced by ``flow/place.tcl``, makes one region for
each bank against its SRAM's pin edge: bank ``2g`` west of pair ``g`` and
bank ``2g + 1`` east of it. Each is 18.9 um wide, half of what a column
leaves beside a pair, and as tall as the bank's cell area (with the site of
padding on either side that the placer gives each cell) at the placement
density over that width, centred on the SRAM. A bank of 3,400 to 4,200
cells takes 620 to 740 um2 so counted, which at 0.78 is 42 to 50 um. The
placer keeps every other cell out of a region. The stage places once with
the regions, takes them off and places again from there, so that the other
units use the room that the banks leave and the banks' logic settles toward
its nets while the arrangement stays. Every bank then ends within 20 um of
its SRAM (run 011).

The placement density is 0.78. At 0.60 the placer spread the logic over the
whole core, and with the bank regions the placed wire was 7% above release
1.0's. At 0.78 it was 1% below, and global routing used 26% of its tracks
(35% on M4, the fullest layer) with no overflow. The routed wire still came
out 1.7% above release 1.0's and the functional power 0.18 mW above; both
are listed as open.

Tried and not kept (run 011): regions for the ready-time table in the north
band and for the window, select and calendars in the south band as the
bands plan them (36% more placed wire, with dispatch and the table flattened
against the north edge); the bank regions kept through the whole placement
(17% more); regions that hold only the banks' flops (26% more, since the
room they leave is closed to the others); the SRAM pairs moved into a block
of two by two in the west half or in the middle (placed wire 14% and 6%
more even after placing again; the middle block, routed, 7.5% more wire and
30 ps less setup in the flow's timing); and a region for the scoreboard at
the east edge beside the LSU wakeup pins (4% more routed wire for 7 ps of
the flow's setup, and banks 4 to 7 then ended 22 to 25 um from their
SRAMs).

Spare cells
-----------

Spare cells let a late functional change be made on the routed layout in
the metal and via masks alone. They stand in 32 islands, placed by
``flow/spares.tcl`` after the power grid and before global placement as
fixed cells, so that the placer and the router work round them.

Each island holds 15 cells in one row, 5.18 um long. The types are those
that synthesis uses most, in the forms that a change needs: two
``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``AOI22x1``, ``OAI21x1``, ``OAI22x1`` and ``XOR2x1``, a ``BUFx2`` and a
``BUFx4``, and a ``TIELOx1`` and ``TIEHIx1``. Every input is tied to the
island's ``TIELOx1`` and every output is left open. The ``TIEHIx1`` gives a
change a constant one. The gates are in LVT, because a metal-only change
can't later swap a cell to a faster flavour, and the changes that spares
serve cross long distances on the slow corner. The ties are RVT, as the
design's own. The cells and their tie nets are kept from timing repair,
which would otherwise take the unloaded cells for dead logic.

The islands hold no flop. A spare flop with its clock pin tied is an
unclocked register to the timer, and the flow's constraint check stopped on
32 of them at the first placement with a flop in each island (run 013). A
change that needs state is made as an all-layer ECO.

The islands stand on a grid of eight columns 25.0 um apart and four rows
33.3 um apart, one island at the centre of each cell of the grid. Every
point of the core then lies within sqrt(12.5^2 + 16.7^2) = 20.8 um of an
island's centre, against the 25 um that a change may need to reach. The
columns fall 12 to 13 um from the bump columns, so no island meets a 16 um
bump pad, and no island row crosses the SRAM band, so every island stays
outside the SRAM keep-outs. The stage places an island only where it
meets neither, searching the rows nearby, and stops if it finds no room.

.. list-table:: Spare cells
   :header-rows: 1

   * - Item
     - Value
   * - Islands
     - 32 (8 columns x 4 rows), pitch 25.0 x 33.3 um
   * - Cells
     - 480 (15 an island), 44.8 um2, 0.34% of the cell area
   * - Names
     - ``spare_COLUMN_ROW_TYPE``, with ``_0`` or ``_1`` where an island
       has two of a type; tie nets ``spare_COLUMN_ROW_low``
   * - Farthest cell from an island centre
     - 20.9 um on the first placement with islands (placed-figures check,
       limit 25 um)

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``ren_``, lane 0 at the west end to lane 3 at the east end
     - 225
   * - South
     - ``iss_`` and ``wb_``
     - 228
   * - East
     - ``lsu_``
     - 35
   * - West
     - ``flush_``, ``reg_``, ``clk``, ``rst_n``, ``test_mode`` and ``scan_``
     - 125

Pins are on M5 on the north and south edges and on M4 on the east and west
edges. Each lane's 56 rename pins lie over its column. The ``lsu_std_`` issue
registers sit at the east edge rather than with the other issue registers,
because their output share is only 35%.

Power grid
----------

The grid is sized from the current that each layer carries. At about 70 to
85 mW and 0.7 V, each rail carries 100 to 120 mA over 28,000 um2, about
4 uA per um2, and each SRAM draws 4 to 9 mA through its 6 x 17 um outline,
about five times the density of the logic. The kit's upper layers are thin:
M7, M8 and M9 have 0.4 ohm a square, vias from V6 up have 6 to 8 ohm a cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps, per rail
     - Reason
   * - M1, M2
     - Along the rows
     - Rails, 0.018 um
     - The cells' own rails
   * - M5
     - Vertical
     - 0.12 um every 2.7 um; over each SRAM three 0.408 um straps
     - Carries a rail's current at most 1.35 um. With straps every 5.4 um the
       drop at the least favourable bump offset was 2.53% on VSS (run 025);
       at 2.7 um it is 2.32% (run 028). Over the SRAM, many V4 cuts to each
       of its eleven M4 strips
   * - M6
     - Horizontal
     - 0.288 um every 5.4 um; over each SRAM every 0.96 um
     - Joins M5 to M7
   * - M7
     - Vertical
     - 0.544 um every 21.6 um; over each SRAM two more
     - M7 carries signals, so the core straps stay sparse (5% of tracks);
       the SRAM's own straps take its current from M8 straight down
   * - M8
     - Horizontal
     - 2 um every 6 um (a VDD and VSS pair)
     - A third of the layer per rail spreads each bump's current. 2 um is
       the widest M8 that the kit allows
   * - M9
     - Vertical
     - 2 um every 6 um
     - As M8, and two or three straps of each rail lie under every 16 um bump

Signals route on M1 to M7. The bumps are on a 50 um pitch with VDD and VSS
alternating in a checkerboard. With the die's centre between four bumps, eight
bump pads lie wholly over the die, four of each rail, and each bump feeds
every M9 strap of its rail under the pad, at a point every 2 um. This
position of the bump array is an integration constraint, given in the
integration notes with the drop at the least favourable position.

The limit is 3% static drop per rail at 1.25 times the power of each
workload. Static drop scales with current, so the limit at the measured power
is 3% / 1.25 = 2.4%. The block has no grid level between it and the bumps,
so it takes the whole 2.4%. The two workloads are the bench's sustained
full-rate run with 1.5 mW per SRAM, and scan shift with half the flops
toggling and 0.2 mW per SRAM.

The first grid had 1.6 um M8 and M9 straps every 10 um and two thin M5 straps
over each SRAM, fed at three points on one strap per bump. It dropped 8.35%
in the functional workload (run 004). Split by layer on that layout and
power, 20 to 28 mV of the drop lay in M8 and M9 and 30 mV between M7 and an
SRAM's strips. The widths and pitches above come from that split.

Timing budgets
--------------

The budgets hold at SS, 0.63 V and 100 C. The usable delay of a path is its
share of the 1,176 ps cycle, less the 35 ps setup uncertainty and the capture
flop's setup, divided by 1.05 for the late derate, less the skew between
group clock trees.

* The capture flop's setup is taken as 30 ps. That is the kit's ``SDFHx1``
  at SS with data and clock slews of up to 40 ps (23 to 30 ps in LVT).
* The skew allowance between group trees is 20 ps. A port path pays it too,
  because port budgets count from the mean clock arrival, which a single
  group's tree can miss by up to that amount.
* An output path ends at the pin, so it has no setup term inside the block.

.. list-table::
   :header-rows: 1

   * - Path
     - Share
     - Less uncertainty and setup
     - Divided by 1.05
     - Less skew
     - Usable
     - Logic
   * - ``wb_tag`` in, compare, ready, pick, registered grant
     - 60%, 706 ps
     - 641 ps
     - 610 ps
     - 20 ps
     - 590 ps
     - About 515 ps. Each tag drives ``3 x WINDOW_DEPTH`` comparators
   * - ``lsu_wake_tag`` in, compare, ready flop
     - 35%, 412 ps
     - 347 ps
     - 330 ps
     - 20 ps
     - 310 ps
     - Fits only with SLVT on this path
   * - SRAM ``rclk`` to P2 register
     - 100%, 1,176 ps
     - 1,111 ps
     - 1,058 ps
     - 20 ps
     - 1,038 ps
     - 300 ps read, which leaves 738 ps for the crossbar and bypass. Estimate
   * - D3 flattened chain
     - 100%, 1,176 ps
     - 1,111 ps
     - 1,058 ps
     - none (one tree)
     - 1,058 ps
     - About 450 ps
   * - ``iss_`` out
     - 60%, 706 ps
     - 671 ps
     - 639 ps
     - 20 ps
     - 619 ps
     - Flop at the pin
   * - ``lsu_std_`` out
     - 35%, 412 ps
     - 377 ps
     - 359 ps
     - 20 ps
     - 339 ps
     - Flop at the pin
   * - ``ren_stall`` out
     - 55%, 647 ps
     - 612 ps
     - 583 ps
     - 20 ps
     - 563 ps
     - Flop at the pin

The SRAM read is an estimate. Sign-off derates the kit's typical read of
218 ps by 10% to 240 ps, but the kit's SS to TT ratios of 1.3 to 1.5 put the
real read near 300 ps, so the design is held to 300 ps. The ``wb_tag`` path
is the design's main loop. Its payload mux is in I, so S ends at the
registered grant.

Hold is met at both corners with 10 ps of hold uncertainty. In ``shift`` no
chain leaves its group, so no shift path crosses a 1 ns stagger.

Clock trees
-----------

``clk`` enters on the west edge and goes, without a gate, to
``u_clock_ctrl``. There the phase counter runs on it, and four root clock
gates (``u_gate0`` to ``u_gate3``) drive one tree each, one for each stagger
group.

In ``func`` the four group trees are balanced as one clock. They share one
insertion target, and any two of them stay within the 20 ps skew allowance
at both corners. Each SRAM's ``rclk`` and ``wclk`` pass the SRAM's own two
clock gates, which hang on its bank's group tree, not on a separate macro
tree, so that an SRAM is clocked with the flops that feed it and the hold
repair at its inputs stays small.

``reg_clk`` enters on the west edge, passes the clock mux
``u_reg_clock_mux`` and drives a separate tree over the register port in the
south-west. In test mode the mux selects group 3's clock, so in ``capture``
the register port is timed with group 3. In ``func`` ``reg_clk`` is
asynchronous to ``clk``, and each crossing is bounded by a maximum delay of
one core period with no hold check.

In ``shift`` the group clocks ``shift_clk0`` to ``shift_clk3`` are defined at
the root gate outputs, with a 4 ns period and rising edges at 0, 1, 2 and
3 ns of the 1 GHz ``clk``.

``scan_en`` is buffered as a tree from its west pin to the SE pin of each
scan flop, the phase counter, the root gate enables and the enables of
the SRAM clock gates. In ``capture`` it is timed as an input against
``clk``.

Stagger groups
--------------

Each group holds 22 to 27% of the flops, so that no shift edge switches more
than about a quarter of them. The shares are checked against the flop counts
of each synthesis.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift edge
     - NRB banks
     - Other units
   * - 0
     - 0 ns
     - 0, 1
     - Dispatch
   * - 1
     - 1 ns
     - 2, 3
     - Ready-time table, scoreboard
   * - 2
     - 2 ns
     - 4, 5
     - Window, select and issue registers, calendars
   * - 3
     - 3 ns
     - 6, 7
     - Promotion, recovery, counters, and the register port in test mode

Every flop is a scan flop except the two-bit phase counter. The root gates
have their test enable tied low and pass an edge when
``!scan_en | (phase == g)``, so in ``shift`` group ``g`` takes every fourth
edge and in the other modes all groups take each edge. The only clock
gates below them are the two of each SRAM, whose test enables are also tied
low and which stay closed while ``scan_en`` is high.

Sixteen chains, four in each group, are stitched by location after the first
global placement. Chain ``c`` belongs to group ``c / 4``, and the order
inside a group is free.
