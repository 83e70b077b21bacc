argenteuil-fps integration notes
================================

argenteuil-fps is the FP scheduler of one core, a flat ASAP7 block of about
97,000 cells and eight SRAMs that runs at 850 MHz. You place one copy in each
core, with rename to the north, the FP execution cluster to the south, the
LSU to the east, and the ROB flush, the register port, the clocks and the
test ports to the west.

Views
-----

``make handoff`` builds every view from a clean checkout and writes them to
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``fps.gds``
     - Routed block, merged with the kit's cells
   * - Abstract
     - ``fps.lef``
     - Outline, pins and routing blockages
   * - Timing models
     - ``fps_ss.lib``, ``fps_ff.lib``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C
   * - Netlist
     - ``fps.v``
     - Routed netlist with the scan chains stitched
   * - Parasitics
     - ``fps_ss.spef``, ``fps_ff.spef``
     - Extracted from the routed layout, one file a corner
   * - Constraints
     - ``fps_func.sdc``, ``fps_shift.sdc``, ``fps_capture.sdc``
     - One file a mode, in ps and fF
   * - Scan
     - ``scan_chains.json``
     - Each chain's group, ports, length, inversion and flops in shift order,
       and each group's clock and first shift edge

The SRAMs are the kit's ``fakeregfile_32x46`` abstracts. Their cells in the
GDS are empty, and their timing comes from a typical view that sign-off
derates by 10%, so the figures that rest on them are estimates.

Port timing
-----------

The interface description (section Port timing) gives each port's budget,
which is the share of the period that your logic may use. You can count on
the following:

* Every output comes from a flop near its pin.
* The rename, flush and register port inputs are registered near their pins.
* The ``wb_`` and ``lsu_`` inputs drive the window logic directly, so their
  budgets are the ones to watch.
* Budgets count from the mean clock arrival at the block's registers. The
  Liberty views carry the same timing at the pins.
* The minimum delays are zero.
* Inputs are timed for a ``BUFx4_ASAP7_75t_R`` driver and outputs for a
  10 fF load.

``reg_clk`` is asynchronous to ``clk``, and the crossings between them are
inside the block. ``rst_n`` and ``reg_rst_n`` are synchronized inside, so you may
assert and release them at any time.

Resets and configuration
------------------------

Both resets are active low. Keep ``clk`` and ``reg_clk`` running while a
reset is low, because each reset reaches its registers through a two-stage
synchronizer and then acts synchronously.

To bring the block up:

1. Hold ``rst_n`` and ``reg_rst_n`` low with both clocks running, and
   ``test_mode`` and ``scan_en`` low.
2. Release both resets. ``ren_stall`` stays high until the core has received
   the configuration from the register port.
3. Write CTRL, LOAD_LAT, DIV_LAT, CLASS_LAT0 and CLASS_LAT1 to match your
   execution cluster and LSU. The register map is in the interface
   description (section Register port).
4. Keep rename idle until the core has the new values, which takes about six
   ``reg_clk`` cycles after the last write.

The latencies must match the cycles in which your execution cluster returns
its tags on ``wb_``. Change them only while the scheduler is empty.

A core reset alone keeps the configuration in the register domain, and the
core receives it again before ``ren_stall`` falls. Register accesses wait
during the core reset and complete after it. A register reset alone returns
the configuration to its reset values, and the core applies them at the next
transfer while it keeps running. Reset the register domain alone only while
the scheduler is empty or the latencies are at their reset values, and write
the configuration again after it.

To read the counters, write SNAPSHOT and then read addresses 0x10 to 0x1A.

Scan
----

The flops form sixteen chains in four stagger groups. Chain ``c`` belongs to
group ``c / 4`` and runs from ``scan_in[c]`` to ``scan_out[c]``. The
two-bit phase counter and the latches inside the clock gates are the only
unscanned logic. ``scan_chains.json``
lists the flops of each chain in shift order and says whether the chain
inverts.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - 1 GHz. Each group shifts on every fourth edge (250 MHz)
   * - ``capture``
     - 1
     - 0 for capture edges
     - 4 ns period. All groups take each edge

Shift works as follows:

1. Give at least one ``clk`` edge with ``scan_en`` low. It clears the phase
   counter.
2. Raise ``scan_en``. Group 0 takes the next edge, then groups 1, 2 and 3,
   and so on. ``scan_phase`` shows the group that takes the next edge.
3. Present the data of chain ``c`` on ``scan_in[c]`` for its group's edge.
   Four ``clk`` edges move each chain by one flop, so a chain of ``N`` flops
   takes ``4N`` edges.

In ``capture`` the register domain runs on group 3's clock, so it is tested
with the core. The shift edges of the four groups are 1 ns apart, so no
edge switches more than about a quarter of the flops.

Sign-off state
--------------

The block is not signed off yet. See the README for the targets, the
measured figures and the open misses.
