argenteuil-fps test guide
=========================

Every flop of argenteuil-fps but the two of the phase counter is a scan flop,
and the flops form sixteen chains in four stagger groups. Chain ``c`` belongs
to group ``c / 4`` and runs from ``scan_in[c]`` to ``scan_out[c]``. Each group
takes its clock through a root clock gate, and during shift the gates pass
the ``clk`` edges to one group at a time, so no edge moves more than about a
quarter of the flops. The phase counter and the latches inside the clock
gates are the only unscanned logic. The two clock gates of each SRAM stay
closed while ``scan_en`` is high, so shifting neither reads nor writes an
SRAM, and a fault on their clock outputs is found by a memory test, not by
scan (see the specification, section Scan and the shift stagger).

``make handoff`` writes the chain file ``fps_scan_chains.json`` from the final
layout, by tracing each chain from ``scan_out[c]`` back to ``scan_in[c]``.
The scan shift check (``make check-scan-file``) simulates the hand-off netlist
from that file, so the file you receive has been shifted through.

Test settings
-------------

Hold these for the whole of shift and capture.

.. list-table::
   :header-rows: 1

   * - Port
     - Value
     - Reason
   * - ``test_mode``
     - 1
     - It sets the register-domain clock mux to group 3's clock. Change it
       only while ``reg_rst_n`` is low, because the mux is an AND-OR cell
       and can glitch
   * - ``reg_clk``
     - 0
     - The register domain runs on group 3's clock in test, and the mux
       still has a leg from ``reg_clk``
   * - ``scan_en``
     - 1 to shift, 0 to capture
     - It also clears and runs the phase counter

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - ``clk``
     - What happens
   * - Clear
     - 0
     - at least one rising edge
     - The phase counter goes to 0, and ``scan_phase`` reads 0
   * - Shift
     - 1
     - 1,000 ps period (1 GHz)
     - Edge ``k`` after ``scan_en`` rises goes to group ``k mod 4`` alone.
       ``scan_phase`` gives the group that takes the next edge. The groups'
       edges are 1 ns apart, and each group shifts at 250 MHz (4,000 ps)
   * - Capture
     - 0
     - 4,000 ps period (250 MHz)
     - All four groups and the register domain take each edge

Present the bit of chain ``c`` on ``scan_in[c]`` before the edge of its
group, and read ``scan_out[c]`` after it. A chain of ``N`` flops takes
``4N`` ``clk`` edges to load. The chains are up to 734 flops long, so a full
load takes 2,936 edges, or 2.94 us.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers, as
for the functional ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock in ``shift``
     - Budget in ``shift``
     - Clock in ``capture``
     - Budget in ``capture``
   * - ``scan_in[c]``, ``scan_out[c]``
     - ``shift_clk`` of group ``c / 4``, 4,000 ps
     - 2,000 ps
     - ``clk``, 4,000 ps
     - 2,000 ps
   * - ``scan_phase``
     - ``clk``, 1,000 ps
     - 500 ps
     - ``clk``, 4,000 ps
     - 2,000 ps
   * - ``scan_en``
     - held high
     -
     - ``clk``, 4,000 ps
     - 2,000 ps

``shift_clk0`` to ``shift_clk3`` stand at the outputs of the root gates
``u_clock_ctrl.u_gate0.u_icg`` to ``u_gate3.u_icg``. Group ``g`` passes the
``clk`` pulse that starts ``g`` ns after the first shift edge, and every
fourth one after it.

Chain file
----------

The scan flops of the kit have an inverted output only, so every stage
inverts. The file gives, for each flop, whether it holds the scan-in bit
inverted, and for each chain whether ``scan_out`` gives it inverted.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``test``
     - ``test_mode``, ``reg_clk`` and ``scan_en`` in shift and capture, the
       two clock periods and the phase output
   * - ``register_domain``
     - The clock mux cell, what drives each of its inputs, and the clock it
       passes in test
   * - ``groups``
     - Each group's root gate, shift clock, phase and first edge in ns
   * - ``unscanned``
     - The flops in no chain, with their cells
   * - ``chains``
     - Each chain's group, shift clock, phase, scan ports, length and
       inversion, then ``polarity`` (one digit a flop, 1 where the flop
       holds the scan-in bit inverted) and ``flops``, in order from
       ``scan_in`` to ``scan_out``

Flop names are instance names of the hand-off netlist ``fps.v``, without
the escape of the Verilog identifier.

Spare cells
-----------

The block holds 480 spare cells in 32 islands, named
``spare_COLUMN_ROW_TYPE`` (the floorplan, section Spare cells, gives the
contents). None of them is a flop, so none is in a scan chain, and the chain
file is the same as without them. Their inputs are tied low by the island's
``TIELOx1`` and their outputs are open, so they hold no fault that a scan
pattern can observe until a change uses them. Test them as logic once an
ECO has wired them in.

ECO 1 uses eight of them: ``spare_2_3_nor2_0``, ``spare_4_3_nor2_0``,
``spare_2_2_buf4``, ``spare_1_1_buf4``, ``spare_3_2_buf4``,
``spare_2_1_buf4``, ``spare_1_0_inv_0`` and ``spare_1_0_aoi21``. They feed
the stall event flop ``u_counters.stalled_q``, which is in a chain, so
capture observes them through it. ECO 1 changes no scan connection, so its
chains are the base's.
