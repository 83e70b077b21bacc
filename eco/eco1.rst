ECO 1: stall cycles that rename lost
====================================

The stall-cycle counter (register 0x19) counts a core cycle only when
``ren_stall`` is high and at least one bit of ``ren_valid`` is high in the
same cycle at the ports. Before this change it counted every cycle with
``ren_stall`` high, also those in which rename offered nothing, such as the
cycles after a core reset until the configuration is valid and every idle
cycle of rename. The counter now measures the dispatch cycles that rename
lost. The count stays exact to the cycle and reaches the counter one cycle
after the event, as before. No port, other counter or timing budget changes.

The frozen design's RTL and scripts stay as released. ``eco1.patch`` holds
the change to the sources, the testbench, the reference model, the
specification and a constraint comment. ``make eco`` applies it to a copy
under ``build/eco1/source``, synthesizes that copy, and runs ``eco1.tcl`` on
the routed base database. The ECO is signed off under
``signoff/fps_eco1.toml``.

RTL change
----------

Dispatch gives the counters ``ren_stall & (|ren_valid)`` as the stall event
in place of ``ren_stall``. The counters register the event in ``stalled_q``
as before, so the patched RTL has the same registers as the release, and
``stalled_q`` becomes a register of the ``ren_valid`` inputs.

Trial mapping
-------------

Two mappings were timed at the slow corner on release 1.1's routed layout
(``make eco-trial``, ``eco1_trial.tcl``). The trial placed the spare gates at
chosen points in memory, kept the sign-off extraction on every existing net,
and estimated the new nets from placement.

The four ``ren_valid`` input buffers stand along the north edge at x = 46,
97, 105 and 151 um. ``stalled_q`` stands at (45.7, 31.5) um in the
south-west, and its D input comes from an AND2 of the stall and the
inverted core reset at (47.2, 37.9) um. ``ren_stall``'s own flop stands at
(38.3, 68.2) um.

.. list-table:: Trial mappings at SS, release 1.1 layout
   :header-rows: 1

   * - Mapping
     - New wire
     - Setup slack
     - Worst slew
     - Other cost
   * - Into ``stalled_q``, NOR2 pairs and AOI21, no repeaters
     - 306 um
     - +180.4 ps
     - 457 ps at the AOI (limit 320)
     - Fails the slew limit
   * - The same with five BUFx4 repeaters
     - 306 um
     - +192.0 ps
     - 90 ps
     - ``stalled_q`` becomes a port register
   * - A spare flop at (80, 124) um that registers the qualified stall
     - 190 um and a clock branch
     - +342.4 ps into the flop, +793.1 ps on to ``stalled_q``
     - 372 ps on the flop's 124 um output (needs a repeater)
     - A clock connection, a scan chain place and a reset value

The combinational mapping was chosen. ``ren_valid`` has a 45% input
budget, so 647 ps of the 1,176 ps cycle remain inside the block, and the
repeated mapping leaves 192 ps of them. As a port register, ``stalled_q``
is held to the clock check's bar of 58.8 ps (5% of the period) from the
mean clock arrival at the port registers. Its clock arrives at 250 ps in
the trial session, against a mean of 270 ps in the sign-off of release 1.1,
so it keeps 39 ps of that bar. The registered mapping has more slack but
changes the clock tree, a scan chain and the reset state, each of which the
frozen layout keeps. Hold at SS was +140 ps or more in both.

Mapping onto the spare cells
----------------------------

The change uses eight spare cells of six islands:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - Inputs
   * - Lanes 0 and 1 low
     - ``spare_2_3_nor2_0``
     - ``ren_valid[0]`` and ``ren_valid[1]`` after their input buffers
   * - Lanes 2 and 3 low
     - ``spare_4_3_nor2_0``
     - ``ren_valid[2]`` and ``ren_valid[3]`` after their input buffers
   * - Repeaters of lanes 0 and 1
     - ``spare_2_2_buf4``, ``spare_1_1_buf4``
     - The NOR output, then the first repeater
   * - Repeaters of lanes 2 and 3
     - ``spare_3_2_buf4``, ``spare_2_1_buf4``
     - The NOR output, then the first repeater
   * - Stall and not reset, inverted
     - ``spare_1_0_inv_0``
     - The AND2 that fed ``stalled_q``
   * - New D of ``stalled_q``
     - ``spare_1_0_aoi21``
     - Both repeated NOR outputs (A1, A2) and the inverter (B)

The AOI21 gives the inverse of (low01 and low23) or not stall, which is the
stall, not in reset, with some lane valid. The valid bits are taken after
their input buffers, so that each port still meets only its buffer. The
used cells' inputs leave their islands' low ties, whose wires are routed
again with the changed nets.

The script moves the pins, destroys the wires of every net whose pins
changed, routes those nets incrementally, and writes the layout. No cell is
added, removed, moved or resized. It then compares the routing of every net
with the base's (``scripts/route_changes.py``), lists the nets whose wires
changed, and stops above 100.

Result
------

In release 1.2 (run 018) ECO 1 added, removed, resized and moved no cell,
and routed 23 nets again: the 8 new nets, the 12 whose pins changed (four
``ren_valid`` nets after their buffers, the stall flop's old input and
seven island ties), and three neighbours that the router moved while it
cleared the new wires' spacing (on the release 1.2 candidate of run 016 it
moved one). Setting ``dont_touch`` on every other net held none of the
neighbours on run 013's base, where the router moved ten. The clock tree,
base layers, pins, outline and the M8 and M9 mesh are unchanged, and the
configuration ended in SIGNOFF PASS. Against its base the ECO's worst setup
in ``func`` at SS moved from +29.9 to +28.9 ps, on the same input paths,
whose budget's reference register moved 1.0 ps later; ``capture`` moved
from +773.2 to +773.5 ps, hold at SS in ``capture`` from +22.2 to +22.6 ps,
and hold at FF stayed at +7.0 ps. The ``ren_valid`` setup arcs of the
timing models rose by 123 to 224 ps at SS.
