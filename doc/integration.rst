argenteuil-fps integration notes
================================

argenteuil-fps is the FP scheduler of one core, a flat ASAP7 block of about
130,000 placed cells and eight SRAMs that runs at 850 MHz. You place one copy
in each core, with rename to the north, the FP execution cluster to the
south, the LSU to the east, and the ROB flush, the register port, the clocks
and the test ports to the west. Release 1.6 is the layout that you take for
the 850 MHz bin (`Changes in release 1.6`_): ``build/`` after ``make
signoff``, hand-off views in ``build/handoff/``. A 950 MHz grade of the same
outline and pins is in progress (section `The 950 MHz grade`_). The README
gives the targets and results; the power and drop figures on this page come
from run 012 unless they name another run.

The 950 MHz grade
-----------------

The grade is a second part for the processor's top bin, in the same
outline, pins, bumps, straps, SRAMs, modes and scan, built on every layer at
a core clock of 1,052 ps (950.6 MHz) in ``func``. The figures below come
from its candidate of runs 023 and 024, which was built from release 1.2's
RTL with ECO 1's function. It has not been built from release 1.3 or
1.4 sources, so these figures describe that earlier build.

It has not had its release run (see the README). For the 950 MHz bin,
take the grade's layout and views: ``build/grade950/`` after
``make grade-handoff`` (``make signoff-grade`` then signs it off), hand-off
views in ``build/grade950/handoff/``, with the same files as the 850 MHz
part's (`Views`_). The grade's constraints are the project's own, read with
``CORE_PERIOD_PS=1052``; its hand-off SDCs carry the grade's period.

* Pins and abstract: the grade's floorplan puts every signal pin on its
  release 1.0 shape, and the abstract's 615 pins have the same names,
  directions, layers and rectangles as release 1.0's (``make check-pins``
  on the grade's abstract, runs 022 and 023).
* The M8 and M9 straps are the same as the 850 MHz part's. Below them the
  grade's M5 straps stand at 2.7 um, as the part's do from release 1.3
  (5.4 um in release 1.2).
* Scan: the same 16 chains and stagger groups; the grade's chain file is
  its own, since its netlist is (``build/grade950/handoff/``).
* Clock: the grade delays the clocks of 270 registers that capture the
  LSU wakeup and writeback inputs by two buffers on 30 leaves. The port
  budgets still count from the mean clock arrival. The latest delayed
  register stands 46.3 ps after the mean at SS in the sign-off command's
  clock latencies (run 024; its clock check itself had not ended), under
  the bar of 5% of the period (52.6 ps); run 022's
  layout, before the six latest leaves got faster buffers, had one 53.1 ps
  after it in sign-off.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the specification's shares of the period, so every
functional interface gets less time at 950 MHz. An input budget is the
latest arrival after the clock edge (counted from the mean clock arrival
inside the block) that your logic may take; an output budget is the share
that your logic may use after the block's output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Share
     - 850 MHz (ps)
     - 950 MHz (ps)
     - Earlier by (ps)
   * - ``ren_valid``, ``ren_uop``
     - in
     - 45%
     - 529.2
     - 473.4
     - 55.8
   * - ``ren_stall``
     - out
     - 45%
     - 529.2
     - 473.4
     - 55.8
   * - ``iss_valid``, ``iss_uop``
     - out
     - 40%
     - 470.4
     - 420.8
     - 49.6
   * - ``wb_valid``, ``wb_tag``
     - in
     - 40%
     - 470.4
     - 420.8
     - 49.6
   * - ``lsu_wake_valid``, ``lsu_wake_tag``, ``lsu_cancel``
     - in
     - 65%
     - 764.4
     - 683.8
     - 80.6
   * - ``lsu_std_valid``, ``lsu_std_tag``, ``lsu_std_age``
     - out
     - 65%
     - 764.4
     - 683.8
     - 80.6
   * - ``flush_valid``, ``flush_age``
     - in
     - 50%
     - 588.0
     - 526.0
     - 62.0
   * - ``reg_*`` (on ``reg_clk``, 5 ns in both)
     - in and out
     - 50%
     - 2,500
     - 2,500
     - 0

A neighbour that keeps its 850 MHz arrival breaks the grade: an LSU wakeup
that arrives at 764 ps leaves the block's compare 288 ps of the 1,052 ps
cycle, against the 368.2 ps that the grade was closed for. The block itself
meets every budget of the table at SS: the sign-off command's slack check
passed 51 of 51 items on the layouts of runs 022, 023 and 024, the last
the candidate, with +7.6 ps in ``func`` at SS.

Timing models against ECO 1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a new implementation, so every arc of its models may differ
from ECO 1's. ``scripts/port_arcs.py`` on ECO 1's and the grade's hand-off
models (run 023: the grade's layout of commit 395f182 against run 020's
rebuild of ECO 1), by interface, at the smallest input slew of each
table (setup arcs: a positive move asks the input to arrive earlier):

.. list-table:: Moves of the grade's input arcs against ECO 1's, in ps
   :header-rows: 1

   * - Inputs
     - Pins
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``ren_valid``
     - 4
     - -145.8 to +53.9
     - -76.8 to +19.3
     - -139.9 to -22.2
     - -46.6 to -7.2
   * - ``ren_uop``
     - 220
     - -46.2 to +233.9
     - -22.4 to +101.2
     - -211.2 to +38.8
     - -90.9 to +19.5
   * - ``wb_valid``, ``wb_tag``
     - 32
     - -85.5 to -20.8
     - -36.3 to -4.7
     - -10.6 to +57.1
     - -10.1 to +27.2
   * - ``lsu_wake_valid``, ``lsu_wake_tag``, ``lsu_cancel``
     - 18
     - -30.4 to +2.7
     - -20.2 to +8.5
     - -11.6 to +30.8
     - -17.8 to +3.1
   * - ``flush_valid``, ``flush_age``
     - 10
     - -81.4 to +205.3
     - -29.5 to +99.1
     - -182.7 to +68.3
     - -87.9 to +26.4
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 31
     - -37.0 to +0.3
     - -15.4 to -1.3
     - -2.1 to +31.8
     - -0.2 to +12.7
   * - ``rst_n``, ``reg_rst_n``
     - 2
     - +14.6 to +19.1
     - +2.0 to +6.8
     - no arc
     - no arc
   * - ``scan_in``
     - 16
     - -15.8 to +149.4
     - -10.0 to +92.0
     - no arc
     - no arc

The outputs' clock-to-output arcs are not compared by the script. The large
moves on ``ren_uop``, ``flush_age`` and ``scan_in`` come from where the
grade's placement and repair put their first registers and buffers, with
their budgets far from binding: at 1,052 ps a ``ren_uop`` bit still has
578.6 ps between its budget and the next edge, against a setup arc of at
most 138 ps in the grade's slow model. The hold arcs of the LSU and writeback inputs rose by up to
31 ps at SS and 27 ps at FF, since their capture registers are clocked
later: the block meets hold at FF with the budgets' minimum delay of zero
from the mean clock arrival, and a top that times the models sees the
larger hold need at the pins.

Re-read the grade's models; do not reuse ECO 1's for the 950 MHz bin.

Drop at the bump offsets
~~~~~~~~~~~~~~~~~~~~~~~~

The grade draws 75.0 mW in ``func`` (its sign-off power check; 1.68 mW
per SRAM, the 850 MHz part's 1.5 mW scaled with the access rate) and 25.8
mW in ``shift``. The project's layer-by-layer drop analysis (``make
grade-ir-maps``, run 023) gives, against the 2.4% limit:

.. list-table::
   :header-rows: 1

   * - Bump position
     - ``func`` VDD
     - ``func`` VSS
     - ``shift`` VDD
     - ``shift`` VSS
   * - As in `Bumps`_
     - 1.19%
     - 1.22%
     - 0.48%
     - 0.49%
   * - Least favourable offset, (30, 14) um
     - 1.89%
     - 2.23%
     - 0.67%
     - 0.83%

The least favourable offset is the one that the analysis picks: the fewest
pads of one rail over the die (three of each here), then the farthest point
from them; the grade stays under 2.4% there, so it allows the same bump
positions as the 850 MHz part. Its grid keeps the M8 and M9 straps and
halves release 1.2's M5 pitch: with release 1.2's M5 straps the grade reached
2.45% on VSS at that offset (run 022), 1.6 mV of it between M5 and the
rails; with them at 2.7 um that part is 0.45 mV of 15.4 mV, and 14.25 mV
lies in M9, between the bumps and the straps.

Changes in release 1.6
----------------------

Release 1.6 is a new layout on every layer of RTL in which dispatch predicts
each FMA into a cycle with an FMA port and an FMA writeback slot left. The
port protocols, pins, outline, layers, bumps and supply straps are
unchanged. For the integrator:

* Long FMA chains with FMAs of different latencies issue at the rate of
  their dependencies at every window depth. An FMA can be predicted, and
  so issue, up to three cycles later than its sources allow when two FMAs
  are already predicted for that cycle or for its writeback cycle.
* The netlist is new: re-read the timing models and the scan chain file.

Changes in release 1.5
----------------------

Release 1.5 is a new layout on every layer of RTL in which the window parks
ops that wait for a late or unwoken load, and they come back when the load is
woken. The port protocols, pins, outline, layers, bumps and supply straps are
unchanged. For the integrator:

* Consumers of a load that is woken late without a cancel, and consumers that
  come back before a missed load's data, no longer hold window entries while
  P3 holds. They are parked in the NRB, counted in counter 0x17, and come back
  when the register that they wait for is woken. They can be picked five
  cycles after a ``wb_`` tag of that register and six after an LSU wakeup.
* The netlist is new: re-read the timing models and the scan chain file.

Changes in release 1.4
----------------------

Release 1.4 is a new layout on every layer of RTL in which the window
refiles ops that wait for a missed load, and P3 writes the lanes that find a
free slot while the others hold. The port protocols, pins, outline, layers,
bumps and supply straps are unchanged. For the integrator:

* Consumers of a missed load, and of the ops that its cancel refiles, no
  longer hold window entries until the load's data comes. They are refiled
  after their first cycle in the window and counted in counter 0x17, not
  0x16.
* Keep the two resets together for at least four ``reg_clk`` cycles or two
  ``reg_clk`` cycles apart (`Clocks and resets`_).
* The netlist is new, with about 120,700 placed cells: re-read the timing
  models and the scan chain file.

Changes in release 1.3
----------------------

Release 1.3 is a new layout on every layer of repaired RTL, which also holds
ECO 1's function. The layout that you take is ``build/`` after ``make
signoff``, hand-off views in ``build/handoff/``. For the integrator:

* Promotion is oldest first, so dependent ops issue at the rate that their
  dependencies allow however far rename runs ahead, at every window depth.
  The port protocols are unchanged.
* CTRL bit 1 is reserved and reads zero, and CTRL's reset value is 0x1. The
  window escape no longer has an enable.
* A reset of the register domain alone may come in traffic. It keeps the
  configuration registers and the running core's latencies, and the first
  access after it is acknowledged on the fourth ``reg_clk`` edge after
  ``reg_rst_n`` rises. At power-on, hold ``rst_n`` and ``reg_rst_n`` low
  together for at least four ``reg_clk`` cycles (`Clocks and resets`_).
* A core reset leaves the last counter snapshot readable, and a counter read
  returns zero until the first snapshot after a register reset.
* Pins, outline, layers, bumps and the M8 and M9 supply straps are
  unchanged. The abstract's 615 pins have the same names, directions, layers
  and rectangles as release 1.0's (``make check-pins``, run 026). Below the
  supply straps the M5 straps stand at 2.7 um instead of 5.4 um, which takes
  the drop at the least favourable bump offset under the limit (`Bumps`_).
* The netlist is new, with about 115,000 placed cells: re-read the timing
  models and the scan chain file.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1's design with 32 islands of spare cells in the
layout, and ECO 1 made on them in metal only (``eco/``, run at commit
c8eb5b8). For the integrator:

* Register 0x19, the stall-cycle counter, counts a core cycle only when
  ``ren_stall`` is high and some ``ren_valid`` bit is high in the same
  cycle. Release 1.1 counted every cycle with ``ren_stall`` high, also the
  cycles after a core reset until the configuration was valid and every
  cycle in which rename offered nothing. Software that reads 0x19 as lost
  dispatch cycles needs no change; software that derived the configuration
  wait from it must not.
* ``ren_valid`` now also reaches the counters' stall event register in the
  south-west, so its setup arcs in the timing models grew. At the smallest
  input slew, in the slow model, ``ren_valid[0]`` to ``ren_valid[3]`` rose
  from -102.2, -67.6, -64.7 and -58.0 ps to +20.5, +67.8, +153.8 and
  +166.2 ps, and in the fast model from -75.6, -64.2, -63.1 and -58.3 ps to
  -10.7, +5.9, +51.4 and +59.7 ps; their hold arcs fell by 3 to 23 ps
  (``scripts/port_arcs.py`` on the base's and the ECO's hand-off models of
  run 018). The port budget of 45% is unchanged, and the block meets it
  (run 018). Every other arc moved by 3.1 ps at most. Re-read the release
  1.2 models.
* Pins, outline, layers, bumps and straps are unchanged. The abstract's 615
  pins have the same names, directions, layers and rectangles as release
  1.0's (``make check-pins``, run 018).
* The spare cells and the change are described in ``eco/eco1.rst`` and in
  the test guide; none of them is a flop, so the chains are unchanged.

Changes in release 1.1
----------------------

Release 1.1 changes only the placement inside the block: each NRB bank's
logic now stands beside its own SRAM, at a higher placement density. For the
integrator:

* Pins, outline and layers are unchanged. The final layout's 615 pins
  (613 signal pins and the two supply nets) have the same names, layers and
  places as in release 1.0, and the abstract check finds the same counts by
  edge and layer.
* The bump array and the supply straps are unchanged, and so is the bump
  position that this page states as an integration constraint.
* Port timing: the worst setup slack inside the block at SS is +24.3 ps
  (release 1.0: +30.7 ps), on an LSU wakeup tag into the scoreboard; the
  port budgets are unchanged. Re-read the release 1.1 timing models.
* Functional power is 66.1 mW (release 1.0: 65.9 mW).

Views
-----

``make handoff`` writes every view from the final layout into
``build/handoff/``. Each corner's timing model and parasitics are written in
a session of their own, so that no view takes the other corner's delays.
``make check-views`` checks each view by using it, and run 007 records the
checks and their failures on spoiled views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Layout
     - ``fps.gds``
     - The routed block merged with the kit's cells, the same file that
       sign-off DRC and LVS read
   * - Abstract
     - ``fps.lef``
     - Outline, signal pins, the M8 and M9 supply straps as pins, and
       obstructions on M1 to M7
   * - Timing models
     - ``fps_slow.lib``, ``fps_fast.lib``
     - ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlist
     - ``fps.v``
     - The routed netlist with the chains stitched, without taps, fill
       and decaps
   * - Physical netlist
     - ``fps_physical.v``
     - The same with taps, fill, decaps and supply connections
   * - Parasitics
     - ``fps_slow.spef``, ``fps_typical.spef``, ``fps_fast.spef``
     - Extracted from the routed layout, one file a corner
   * - Constraints
     - ``fps_func.sdc``, ``fps_shift.sdc``, ``fps_capture.sdc``
     - Each mode as timed on the built clock trees, in ps and fF, with no
       library named in the driving cells
   * - Scan chains
     - ``fps_scan_chains.json``
     - The chains traced in the final layout (see the test guide, section
       Chain file)

The SRAMs are the kit's ``fakeregfile_32x46``, which has a typical view
only. Both corners time it on that view with twice the cells' derate
(0.90 early, 1.10 late), its cells in the GDS are empty, and its power is
the typical Liberty's plus a stated figure per SRAM. Every figure that
rests on the SRAM is therefore an estimate: the timing of paths to and from
the SRAMs at both corners, the hold repair at their inputs, the SRAM power,
and the IR drop around the SRAMs, where the drop peaks.

The views also leave out the following.

.. list-table::
   :header-rows: 1

   * - View
     - Left out
     - What you do
   * - Timing models
     - ``shift`` and ``capture``, which have SDC only
     - Time the test modes flat, on ``fps.v`` with the SPEF and the mode's
       SDC
   * - Timing models
     - The derate of the clock-to-output arcs. The setup and hold arcs
       carry that of ``func``
     - Derate the block's cell delays at the top (0.95 early, 1.05 late),
       and do not derate its checks
   * - Timing models
     - The cut of ``scan_out`` and ``scan_phase`` in ``func``, because the
       writer leaves out exceptions with ``-to``
     - Cut them at the top in ``func``
   * - Timing models
     - Driving cells
     - Drive the inputs from your own logic
   * - Timing models
     - The reference pin from which the SDC counts the port budgets (the
       mean clock arrival at the block's registers)
     - Read the model's arcs from the ``clk`` pin, with the block's clock
       latency inside them
   * - Parasitics
     - RC corners. The kit's extraction rules hold one model, so the three
       files carry the same parasitics, and there is no typical timing
       model
     -
   * - Abstract
     - Routing over the block below M8, because M1 to M7 are obstructed
       over the whole outline
     - Route over the block on M8 and M9 only, between the supply straps

In run 012 a top that holds only the block, timed through each model with
these settings, agreed with flat timing of the netlist on its SPEF within
1.0 ps (slow) and 0.6 ps (fast) at every port, against a 3 ps tolerance
(run 010: 1.2 and 0.9 ps; run 007 first showed 1.1 and 0.8 ps on an earlier
layout).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Interface section
   * - North
     - M5
     - 225
     - ``ren_``, lane 0 at the west end to lane 3 at the east end
     - Rename
   * - South
     - M5
     - 228
     - ``iss_``, ``wb_``
     - Issue, Writeback tags
   * - East
     - M4
     - 35
     - ``lsu_``
     - LSU
   * - West
     - M4
     - 125
     - ``flush_``, ``reg_``, ``clk``, ``rst_n``, ``test_mode``, ``scan_``
     - Flush, Register port, Ports (clock, reset and test)

The pin counts and layers are those of run 012's abstract check, which also
found 22 VDD and 23 VSS supply pins on M8, and 33 VDD and 34 VSS on M9.
Supply pins are the M8 (horizontal) and M9 (vertical) straps, 2 um wide in VDD and VSS
pairs every 6 um (floorplan and clocking, section Power grid). You may join
either layer.

Bumps
-----

The block has no grid level of its own between it and the bumps, so the
bump array over it is an integration constraint. The drop figures below
hold only for this position.

* The bumps are on a 50 um pitch, VDD and VSS in a checkerboard.
* The die's centre lies between four bumps. Eight pads then lie wholly over
  the die, four of each rail.
* Each pad feeds every M9 strap of its rail under it, at a point every
  2 um along the strap.

``signoff/power_sources.toml`` holds these feed points, and
``make power-sources`` writes it again from the routed DEF. If your bump
array sits elsewhere over the block, fewer pads can lie over it.
``make ir-maps`` moves the array to the least favourable offset, the one
that leaves the fewest pads on one rail and then the farthest point from
them. In run 028 that offset is (30, 14) um with
three VDD and three VSS pads over the die, and the worse rail drops
2.32% (VSS) in ``func`` and 1.16% (VSS) in ``shift``, under the 2.4% limit. These
two figures come from the project's layer-by-layer drop analysis, not from
the sign-off command.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Notes
   * - ``clk``
     - ``func``
     - 1,176 ps (850 MHz)
     - Reaches the phase counter ungated and the four stagger groups
       through their root gates
   * - ``reg_clk``
     - ``func``
     - 5,000 ps (200 MHz)
     - Asynchronous to ``clk``. Held low in test, where the register
       domain runs on group 3's clock
   * - ``clk``
     - ``shift``
     - 1,000 ps
     - Each group takes every fourth edge as ``shift_clk0`` to
       ``shift_clk3`` (4,000 ps), 1 ns apart
   * - ``clk``
     - ``capture``
     - 4,000 ps
     - Every group and the register domain take each edge

Every clock has 35 ps of setup and 10 ps of hold uncertainty. The
specification gives the clocks in section Clocks and resets, and the
floorplan describes the trees in section Clock trees.

Both resets are active low and asynchronous at the pin. Each passes a
plain two-stage synchronizer on its own domain's clock and then acts
synchronously, so keep both clocks running while a reset is low, and hold
``rst_n`` low across at least one rising ``clk`` edge and ``reg_rst_n``
across at least one rising ``reg_clk`` edge. A shorter pulse can be missed.
Bring the block up as follows.

1. Start ``clk`` and ``reg_clk``, and hold ``rst_n`` and ``reg_rst_n`` low
   together for at least four ``reg_clk`` cycles, with ``test_mode`` and
   ``scan_en`` low. The configuration takes its reset values only when the
   register domain sees both resets at once. ``test_mode`` may change only
   while ``reg_rst_n`` is low, because the register-domain clock mux is an
   AND-OR gate and can glitch.
2. Release both resets, in either order. The configuration crossing is a
   four-phase handshake, so either side may leave reset first.
3. The core takes the reset configuration, and ``ren_stall`` falls. The
   first register access is acknowledged four ``reg_clk`` edges after
   ``reg_rst_n`` rises at the earliest.
4. Write CTRL, LOAD_LAT, DIV_LAT, CLASS_LAT0 and CLASS_LAT1 to match your
   execution cluster and LSU (interface, section Register port).
5. Keep rename idle until the core has the written values, which is at
   most eight ``reg_clk`` edges after the ack of the last write and four
   ``clk`` cycles after that. ``ren_stall`` does not cover this wait,
   because it fell with the reset values.

The latencies must match the cycles in which your execution cluster returns
its tags on ``wb_``. Change them only while the scheduler is empty, because
ops in flight keep the writeback slots that they reserved.

A core reset alone keeps the configuration in the register domain, and the
core takes it again before ``ren_stall`` falls. It also keeps the counter
snapshot, while the counters restart from zero. A register reset alone keeps
the configuration in both domains, so you can reset the register domain
alone in traffic and the core keeps the latencies that you wrote. After it,
counter reads return zero until the next snapshot.

Keep the two resets either together or apart. When both pins are low at the
same time, hold them low together for at least four ``reg_clk`` cycles, and
they act as one reset, as at power-on. Otherwise leave at least two
``reg_clk`` cycles from the rise of one pin to the fall of the other, and
each acts alone. In particular, ``reg_rst_n`` must not fall from four
``reg_clk`` cycles before ``rst_n`` rises to two cycles after it (20 ns
before to 10 ns after). The register domain sees the core in reset for a few
cycles after the core has taken the kept configuration, and a register reset
that begins then resets the configuration, which the running core would
receive in traffic.

The specification (section Clocks and resets) gives these edge counts at
the ``func`` clock periods.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - ``reg_ack`` after ``rst_n`` falls
     - Can still rise on the first four ``reg_clk`` edges, then stays low
       until after the reset. The waiting access completes after it
   * - ``reg_ack`` after ``reg_rst_n`` falls
     - Can still rise on the first three ``reg_clk`` edges, then stays low
       until after the reset
   * - First ack after ``reg_rst_n`` rises
     - The fourth ``reg_clk`` edge at the earliest
   * - Reset configuration at power-on, ``reg_rst_n`` rising last
     - The request rises on the third ``reg_clk`` edge after ``reg_rst_n``
       rises. The core takes it on the third or fourth ``clk`` edge after
       that, and ``ren_stall`` is low from the next ``clk`` edge, before the
       fourth ``reg_clk`` edge (the sixth when the synchronizers capture
       late)
   * - Configuration after ``rst_n`` rises
     - At power-on with ``rst_n`` rising last, or once a core reset alone
       has lasted five ``reg_clk`` cycles, a copy is waiting. The core takes
       it on the third ``clk`` edge after its reset synchronizer's output
       falls, and ``ren_stall`` is low from the fourth
   * - End of a core reset as the register domain sees it
     - The second ``reg_clk`` edge after the core reset synchronizer's
       output falls (the third when late), up to four ``reg_clk`` cycles
       after ``rst_n`` rises. A register reset that acts on this edge or
       earlier still resets the configuration
   * - A written value
     - In the register port's copy within six (at most eight) ``reg_clk``
       edges after the write's ack, and taken by the core three or four
       ``clk`` cycles later
   * - Register access
     - Acknowledged two ``reg_clk`` cycles after ``reg_req`` rises, unless a
       core reset, a register reset or, for a counter read or a SNAPSHOT
       write, a snapshot in progress holds it back

Port timing
-----------

The interface (sections Ports and Port timing) gives each
port's budget, the share of the period that your logic may use. A budget
counts from the mean arrival of the clock at the block's registers, not
from the ``clk`` pin, and the minimum delays are zero. Inputs are timed
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

Every output comes from a flop near its pin, and every input but the
``wb_`` and ``lsu_`` inputs is registered near its pin. Those two drive the
window logic directly, so their budgets are the ones to watch.

The hand-off SDC carries the mean arrival as a reference pin inside the
block. The timing models cannot carry it, so when you time with a model,
the clock latency of the block is inside each arc, and the derate note of
`Views`_ applies.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - All
     - SRAM cell delays derated 0.90 early and 1.10 late
     - The SRAM has a typical view only, so it gets twice the cells' derate
   * - ``func``
     - ``test_mode`` and ``scan_en`` held at 0
     - The system ties off the test controls, which opens the root gates
       and puts the register domain on ``reg_clk``
   * - ``func``
     - Between ``clk`` and ``reg_clk`` both ways, a maximum delay of
       1,176 ps without clock latency, and no hold check
     - Every crossing goes through a four-phase handshake with
       synchronizers, which take any arrival
   * - ``func``, ``capture``
     - From ``rst_n`` and ``reg_rst_n``, a maximum delay of 1,176 ps
       without clock latency, and no hold check
     - Both resets are asynchronous and enter only through their
       synchronizers
   * - ``func``
     - From ``scan_in``, a maximum delay of 1,176 ps and no hold check
     - The inputs carry nothing with ``scan_en`` low. The bound keeps the
       first flop of each chain timed
   * - ``func``
     - To ``scan_out`` and ``scan_phase``, cut
     - The chain ends and the phase counter carry nothing with ``scan_en``
       low
   * - ``shift``
     - ``test_mode`` and ``scan_en`` held at 1, ``reg_clk`` at 0
     - The tester holds them for the whole shift. The register domain runs
       on group 3's clock
   * - ``shift``
     - To the D pin of every scan flop, cut
     - The scan flop's Liberty checks D without a condition on SE, so the
       timer would time and repair functional paths that shifting never
       uses
   * - ``shift``
     - From every functional input and to every functional output, cut
     - The neighbouring blocks shift at the same time and ignore the
       functional ports
   * - ``capture``
     - ``test_mode`` held at 1, ``reg_clk`` at 0. ``scan_en`` is timed as
       an input
     - Every register runs on ``clk``, the register domain on group 3's
       clock

The cut of the D pins in ``shift`` holds only while ``scan_en`` puts a
constant 1 on every SE pin. After the final stage, ``flow/scan_case.tcl``
reads the shift constraints on the final layout and stops the build if any
scan flop's SE pin is not held at 1. It fails on the copy of the
constraints without the ``scan_en`` case that ``tests/cases/scan_case_bad``
keeps. If you time ``shift`` at the top, keep ``scan_en`` tied high there
too.

Power and IR drop
-----------------

Sign-off measures power on the final netlist with its parasitics, at the
kit's typical corner, and the static drop of each rail at that power.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Added per SRAM
     - Power
     - Of it, SRAMs
     - Drop VDD
     - Drop VSS
     - Limit
   * - ``func``
     - ``test=workload``, the sustained full-rate run
     - 1.5 mW
     - 66.1 mW
     - 31.7 mW
     - 1.28%
     - 1.37%
     - 2.4%
   * - ``shift``
     - ``test=shift_power``, random chain data, half the flops toggling
     - 0.2 mW
     - 25.8 mW
     - 2.7 mW
     - 0.60%
     - 0.61%
     - 2.4%

The figures are from run 012. The limit of 2.4% is 3% at 1.25 times
the measured power, derived in the floorplan (section Power grid). The drop
rests on the following:

* the bump feed points of `Bumps`_, with nothing between the bumps and the
  block's M9 straps,
* the kit's layer and via resistances,
* each instance's power from the workload, with each SRAM's typical
  Liberty power and the stated figure added on top of it,
* the mean current of the workload, so the drop is static and leaves out
  the dynamic drop of single edges.

In ``shift`` the four groups take their edges 1 ns apart, so each edge
draws the current of one group. The power of each group, from the instance
power of run 012, is:

.. list-table:: Power of each group's flops and SRAMs in mW (``scripts/group_power.py``)
   :header-rows: 1

   * - Group
     - Flops, ``func``
     - SRAMs, ``func``
     - Flops, ``shift``
     - SRAMs, ``shift``
   * - 0
     - 4.04
     - 7.97
     - 2.44
     - 0.67
   * - 1
     - 2.95
     - 7.93
     - 2.32
     - 0.67
   * - 2
     - 3.27
     - 7.91
     - 2.20
     - 0.67
   * - 3
     - 3.02
     - 7.94
     - 2.08
     - 0.67
   * - Logic, clock trees and ports, not split by group
     - 21.07
     -
     - 14.05
     -

Each SRAM counts with its bank's group and includes the stated figure.

Scan
----

The flops form sixteen chains in four stagger groups. Chain ``c`` belongs to
group ``c / 4`` and runs from ``scan_in[c]`` to ``scan_out[c]``, and no chain
leaves its group. ``make handoff`` traces the chains in the final layout and
writes them to ``fps_scan_chains.json``, with each chain's group, ports,
length and inversion and its flops in shift order. The scan shift check
(``make check-scan-file``) shifts the hand-off netlist from that file.

The test guide gives the test settings, the shift and
capture protocol, the scan port timing and the keys of the chain file. The
specification (section Scan and the shift stagger) says how the SRAM clock
gates are tested.
