005: where the static drop accrues, and the grid that followed
==============================================================

Run 004's layout (``make final`` at commit 5b1ca8a's RTL, rebuilt in this
run with the same final DEF, by checksum) was given to the sign-off
command's power and IR checks alone, once for each workload. Both ended
open, as in run 004::

  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 8.3467 % (at most 2.4), 58.4 mV at u_bank4.u_sram.u_macro (124.162, 72.288)
          fail drop/VSS: 8.2439 % (at most 2.4), 57.7 mV at u_bank3.u_sram.u_macro (80.238, 71.52)
  figures: power_mw=84.944
  (shift)  fail drop/VDD: 2.6447 % (at most 2.4), 18.5 mV at u_bank4.u_sram.u_macro
  (shift)  figures: power_mw=37.055

The command's current and voltage files hold each segment and each cell pin,
but no voltage of the grid's own nodes, so the split by layer was made with
``scripts/ir_layers.tcl``. It reads the same layout and instance power, the
same sheet and via resistances (0.4 ohm a square on M7 to M9, 6 to 17 ohm a
cut), adds the specification's SRAM figure, feeds the net at the same bump
points, and writes the drop of every layer in bins. It reproduced the
command's worst drop exactly (58.4 mV, 8.35%; 18.5 mV, 2.64% in shift).

.. list-table:: Worst VDD drop in mV on each layer within 12 um of the worst point (SRAM of bank 4), and over the die
   :header-rows: 1

   * - Layer
     - ``func``, at the SRAM
     - ``func``, die
     - ``shift``, at the SRAM
     - ``shift``, die
   * - M9 (bump feed and mesh)
     - 20.3
     - 27.7
     - 8.1
     - 11.0
   * - M8
     - 21.8
     - 28.3
     - 8.5
     - 11.1
   * - M7
     - 24.7
     - 29.2
     - 9.1
     - 11.2
   * - M6
     - 51.4
     - 51.4
     - 16.5
     - 16.5
   * - M5
     - 56.2
     - 56.2
     - 17.9
     - 17.9
   * - SRAM M4 strips
     - 58.4
     - 58.4
     - 18.5
     - 18.5
   * - Cell rails (M1, M2)
     - 28.8
     - 31.7
     - 10.9
     - 12.4

Diagnosis. Two parts of the grid take the drop. The M8 and M9 meshes take
20 to 28 mV: 1.6 um straps every 10 um put 16% of each layer on each rail,
about 2.5 ohm a square for the rail, and each bump fed one strap at three
points. Between M7 and an SRAM's M4 strips another 34 mV accrue, 27 mV of
them from M7 to M6: an SRAM draws 6.3 mW (4.8 mW of Liberty clock power and
the added 1.5 mW) through its 6 x 17 um outline, and that current reached
it over M6 straps of 0.288 um from M7 straps up to 10 um away, then over
two 0.12 um M5 straps. The logic's own local drop, from M8 to the rails, is
about 3 to 4 mV.

Fix (commit f2e8745). M8 and M9 straps of 2 um, the widest that M8 allows,
in a VDD and VSS pair every 6 um, so that a third of each layer belongs to
each rail; each bump feeds every strap of its rail under the 16 um pad, at
a point every 2 um; and each SRAM has a grid of its own, with three 0.408 um
M5 straps per rail, M6 straps every 0.96 um and two M7 straps per rail, kept
1.2 um from the pin edges. Signals route on M2 to M7 as before.

.. list-table:: Worst drop of the same analysis, run 004's power, before and after the grid change
   :header-rows: 1

   * - Workload and rail
     - First grid
     - New grid
   * - ``func`` VDD, 84.9 mW
     - 8.35%
     - 1.77%
   * - ``func`` VSS
     - 8.24%
     - 1.59%
   * - ``shift`` VDD, 37.1 mW
     - 2.64%
     - 0.72%

For the after figures the new grid was built on a copy of run 004's placed
and routed database with its own grid removed; the signal wires were not
rerouted, so those figures show the grid alone. The routed design with the
new grid and the SRAM clock gates is judged by the sign-off run of run 009.

The drop maps of run 004's layout were drawn with ``scripts/drop_map.py``
(the worst node of each 10 um bin over all layers, on a scale that ends at
the 16.8 mV limit):

.. image:: 005_func_before.png
   :width: 640

.. image:: 005_shift_before.png
   :width: 640

Not checked here: VSS in ``shift``, and the drop at other bump offsets
(run 009 has the least favourable one).
