007: hand-off views and their checks
====================================

The views were made by ``make handoff`` from the layout that ``make final``
had written to ``build/base`` (final DEF sha256 ``b01efa73...``, merged GDS
``d5834048...``). Its synthesis stamp matches the RTL as it stood since
commit 29b095a, with the clock gates of the SRAMs not yet added. The final
database, DEF, GDS, netlist, SDC and the synthesis stages were copied to a
build folder of their own, and both make targets ran there with the final
DEF and GDS taken as up to date. The equivalence check read a copy of that
RTL.

The earlier hand-off recipe wrote two timing models and two SPEF files and
copied the netlist, the SDC and the stitcher's chain list. It now writes the
slow and fast models and SPEF, and a typical SPEF, each corner in a session
of its own, then both netlists, the abstract, the SDC of each mode and a
scan chain file traced in the final layout. The whole target took 89 s.
Three things were mended on the way, the first two found on trials from the
placed and clock-tree databases. The abstract blocked the implant layers
and M8 and M9 over the whole block and had supply pins on M9 only. It now
has obstructions on M1 to M7 alone and the M8 straps as supply pins beside
the M9 ones. The timing models gave 0.70 V and 25 C, the values of the
SRAM's typical view, and now give those of their corner. The SDC named the
slow library in its driving cells, so that a fast-corner session would
have driven the ports with slow buffers. The hand-off copies leave the
library name out.

The model check times a top that holds only the block, with a
``BUFx4_ASAP7_75t_R`` on each input, 10 fF on each output, zero port delays
and the derates and port exceptions of ``func``. It compares each port's
worst setup and hold slack with the flat timing of the hand-off netlist on
its SPEF under the same constraints. The tolerance is 3 ps. It must cover
the interpolation of the model's tables between their slew and load points
and the one clock latency that the model keeps for each arc, and it must
stay well under the 10 ps hold uncertainty, so that a model inside it
cannot hide a hold miss that the uncertainty is there to cover. On the
clock-tree trial the model's clock-to-output arcs came out 25 ps short of flat
timing because they carry no derate, while its setup and hold arcs carry
it. The top therefore derates the block's cell delays as ``func`` does.
Timed so, the two agree within 1.1 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``handoff/``
     - Checked by
     - Result
   * - Layout
     - ``fps.gds``
     - the same file as ``final/fps.gds`` (same sha256), which the
       sign-off command's DRC and LVS read. Not checked again here
     -
   * - Abstract
     - ``fps.lef``
     - ``make check-abstract``: read with the technology LEF into a new
       database, each pin's edge, layer and direction against the
       interface tables, supply pins, obstructions
     - pass
   * - Timing models
     - ``fps_slow.lib``, ``fps_fast.lib``
     - ``make check-models``: a top timed through the model against flat
       timing, at both corners
     - pass
   * - Netlist
     - ``fps.v``
     - ``make check-netlist``: equivalence with the RTL
     - pass
   * - Netlist with taps, fill and decaps
     - ``fps_physical.v``
     - not checked
     -
   * - Parasitics
     - ``fps_slow.spef``, ``fps_typical.spef``, ``fps_fast.spef``
     - ``make check-parasitics``: each file read on ``fps.v``
     - pass
   * - Constraints
     - ``fps_func.sdc``, ``fps_shift.sdc``, ``fps_capture.sdc``
     - ``make check-parasitics``: each mode read on ``fps.v`` at both
       corners
     - pass
   * - Scan chains
     - ``fps_scan_chains.json``
     - ``make check-scan-file``: the scan shift simulation of ``fps.v``
       from this file
     - pass

Lines from ``make check-abstract check-models check-netlist
check-parasitics check-scan-file``, which took 56 s::

  PASS  signal pins: 613 ports of the interface: 35 east on M4, 225 north on M5, 228 south on M5, 125 west on M4
  PASS  supply pins: VDD 13 on M8, 20 on M9; VSS 14 on M8, 20 on M9
  PASS  obstructions: whole outline on M1, M2, M3, M4, M5, M6, M7
  PASS  slow port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 1.1 ps apart (iss_uop[120] setup)
  PASS  fast port arcs: 1142 setup and hold slacks of 611 ports agree within 3 ps, at most 0.8 ps apart (lsu_std_age[1] setup)
  equivalence: equivalent after 33 s (status 0)
  PASS  slow parasitics: fps_slow.spef on 98,543 nets, none unmatched, every driven net annotated (304 outputs without loads need none)
  PASS  typical parasitics: fps_typical.spef on 98,543 nets, none unmatched, every driven net annotated (304 outputs without loads need none)
  PASS  fast parasitics: fps_fast.spef on 98,543 nets, none unmatched, every driven net annotated (304 outputs without loads need none)
  PASS  fast func constraints: fps_func.sdc read on fps.v without a warning, 2 distinct leaf pins named
  PASS  unscanned flops: u_clock_ctrl.scan_phase_q[0]$_DFF_P_, u_clock_ctrl.scan_phase_q[1]$_DFF_P_
  PASS  random stagger: at most 1,471 of 11,072 flops (13.3%) switched on one edge, groups 0 to 3 at most 1,470, 1,448, 1,341, 1,380
  PASS  random chain order: 177,120 flop states over the last 16 shifts

Every check was then run on a spoiled copy of its view with ``make
check-views-bad`` (``tests/cases/views_bad``, 2 min 19 s), and each failed::

  FAIL  signal pins: clk lies on M5 at the west edge, wanted M4 at the west edge
  FAIL  slow port arcs: flush_valid hold slack -144.3 ps through the model, -123.9 ps flat
  FAIL  slow parasitics: 1 warning(s) while fps_slow.spef was read, see build/views/checks/views_bad/parasitics/netlist_views_slow.log
  FAIL  random chain order: chain 5 position 1 (u_bank2.age[83]$_SDFFE_PP0P_) held 1 after shift 1456, wanted 0
  FAIL  equivalence: _086555_ is now OR2x2_ASAP7_75t_R, found as a difference
  views_bad: 5 of 5 spoiled views failed their check

The chain file traced in the final layout holds the same sixteen chains,
in the same order, as the stitcher's list. No repair had put a buffer or
an inverter between two stages.

What the views leave out:

* The SRAM has a typical view only, so the models carry its typical timing
  under the doubled derate of the mode, and its cells in the GDS are empty.
* The models are of ``func`` alone. ``shift`` and ``capture`` have SDC
  only.
* The models' clock-to-output arcs carry no derate, and their setup and
  hold arcs carry that of ``func``. A top must derate the block's cell
  delays (0.95 early, 1.05 late) and must not derate its checks.
* The models keep arcs to ``scan_out`` and ``scan_phase``, which ``func``
  cuts, because the writer leaves out exceptions with ``-to``.
* The models hold no driving cell. A top must drive the inputs itself.
* The port budgets of the SDC count from a register's clock pin inside
  the block (``-reference_pin``), which a model does not carry.
* The kit's extraction rules hold one model, so the three SPEF files carry
  the same parasitics. There is no RC corner beyond it, and no typical
  timing model.
* The abstract blocks M1 to M7 over the whole block, so the integrating
  level routes over it on M8 and M9 only.

Unchecked: the netlist with taps, fill and decaps was written and not read
by any check. The capture protocol of the test guide is not simulated.
