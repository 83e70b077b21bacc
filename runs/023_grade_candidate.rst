023: the 950 MHz grade's candidate layout
=========================================

Commit 395f182, a clean clone with an empty build folder, ``make
grade-handoff NUM_THREADS=4`` and then ``make grade-own-checks``. Against
run 022's attempt 3 it adds two settings, each from a miss that run 022
found:

* Bank 3's region is kept through the second global placement
  (``FPS_KEEP_REGIONS=bank3``). Cause: the grade's timing-driven placement
  drew bank 3's logic 21.6 um east of its SRAM (run 022), past the 20 um of
  release 1.1's target. Judged at placement first (scratch build from run
  022's spares stage): every bank within 17.9 um (bank 3 at 14.2 um), setup
  -5.8 ps against -9.4 ps with ideal clocks, placed wire 745,368 um against
  723,153 um (+3.1%).
* M5 supply straps at 2.7 um instead of 5.4 um (``FPS_PDN_M5_PITCH=2.7``).
  Cause: at the least favourable bump offset, run 022's layout dropped
  2.45% on VSS in ``func`` (project's analysis, ``make ir-maps`` on its
  sign-off power run), over the 2.4% limit; of the 17.13 mV at the worst
  point, 14.56 mV lay in M9 and 1.6 mV between M5 and the M2 rails, through
  the via stacks where the straps cross the rails. M8 and M9 stay as they
  are.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (func at SS unless named)
     - Setup (ps)
     - Hold at FF (ps)
   * - detailed placement (ideal clocks)
     - -2.5 (TNS -0.01 ns)
     - 
   * - tree: 270 registers on 30 leaf nets delayed, after repair
     - +2.0
     - +5.3
   * - global routes, after repair
     - -6.6 (TNS -0.07 ns)
     - +8.2
   * - final (no swap needed)
     - +13.0
     - +8.3

The flow's timing, one mode at one corner a session on the final
extraction: setup at SS +13.03 ps in ``func``, +273.24 ps in ``shift``,
+932.51 ps in ``capture``; hold at FF +8.27 ps in every mode (at SS +19.4
to +26.3 ps). No router violation. 98,484 cells (SLVT 10.4%), 14,106 um2
of cells (52.9% of the core); global-route wire 1,068,883 um. Clock
latency at SS: group means 262.9 to 273.2 ps (10.3 ps apart), registers
255.2 to 323.2 ps, the latest being the delayed capture registers.

The threshold-swap stage found no path under its 5 ps margin and swapped
nothing.

Own checks
----------

``make grade-own-checks`` passed every item: scan shift through all 16
chains with zeros and random data (11 of 11) and through the hand-off
chain file, reset from X on the RTL and the routed netlist (10 of 10),
placed figures (bank places 6.3 to 19.2 um, spare reach 20.9 um,
utilization 52.9%, SLVT 10.4%; placed cells 98,492 reported against the
planned 100,000 without a bar), the abstract (615 pins), the timing models
against flat timing (within 2.9 ps), the netlist's equivalence with the
patched RTL, the parasitics and constraints on the netlist, and the pins
against release 1.0's (615 pins, same direction, use, layers and
rectangles).

Port arcs against ECO 1
-----------------------

``scripts/port_arcs.py`` on run 020's ECO 1 hand-off models and this
layout's, every input pin (648 arcs at each corner): the table is in the
integration notes (section "Timing models against ECO 1's").

Sign-off, drop and DRC draws
----------------------------

The sign-off command on this layout (functional workload, ``-j 3
--record``) passed every check that it reached: lock, size, structure,
design, grid, equiv, placement, lvs, rtl, macros, crossings, bench (16 of
16 at the grade's period), coverage, power, routing, ir, parasitics,
electrical (19 of 19), slack (51 of 51), corners, gatesim, drc and mutants.
It was stopped in its clock audit, after 1 h 50 min, once the flow's
measure had put this layout's latest delayed register 55.6 ps after the
mean clock arrival, over the clock check's bar (run 024 mends it on the
routed layout); so it has no verdict and recorded nothing. Scan-shift
power 25.79 mW, IR passed (the command's shift run).

The drop analysis (``make grade-ir-maps``) on its two power runs, 75.03 mW
in ``func`` and 25.79 mW in ``shift``:

====================  ========  ========  =========  =========
Bump position         func VDD  func VSS  shift VDD  shift VSS
====================  ========  ========  =========  =========
as given              1.19%     1.22%     0.48%      0.49%
least favourable      1.89%     2.23%     0.67%      0.83%
====================  ========  ========  =========  =========

At the least favourable offset, VSS in ``func``: 14.25 mV of the worst
point's 15.42 mV lies in M9, 0.45 mV between M5 and the rails (run 022:
1.6 mV there).

Four more DRC draws on its GDS (``--only drc --seed N``, each with its own
``--out``), each PASS with no marker in a judged rule; markers in the
rules that stock blocks break too, not judged: 63,359 (15 rules), 69,529
(14), 64,266 (14) and 60,135 (14) for seeds 1 to 4. The same four seeds on
ECO 1's layout (run 020's build): PASS, no judged marker; 50,851 (15),
53,713 (15), 48,884 (14) and 50,746 (14).
