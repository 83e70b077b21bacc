006: SRAM clock gates
=====================

Run 004's power report charged each SRAM's two clock pins on every edge:
the SRAM's Liberty gives 1.345 pJ on each rise and fall of ``rclk`` and of
``wclk``, 4.6 mW a SRAM at 850 MHz, whether the SRAM is read or written or
not. The eight SRAMs took 38 of the 84.9 mW of the functional workload and
10.8 of the 37.1 mW of scan shift, and drew that current through their small
outlines, where run 005 found the worst drop.

Change (commits bbdc7c4, 39bffbd, f00faa2). Each SRAM's read clock and write
clock pass a clock gate of their own, opened by the bank's read enable (offer
or hold) and by the dispatch write, and closed while ``scan_en`` is high; a
scan flop in the wrapper captures the exclusive OR of the two enables so
that they are observable in capture. The change was reviewed against the
specification and the RTL before it was made (doc/design_review.rst, G1 to
G7). The review's twelve bench runs with an ungated twin of each SRAM showed
no difference in read data and no SRAM edge in shift. The clock-tree stage
hangs both gates of an SRAM on a buffer two levels above the nearest leaf
and drives each SRAM pin from a BUFx24 behind its gate.

.. list-table:: Flow results, SS in func, ps, and cell area after routing (SRAM pins from each layout's group latency report, both corners)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold (FF)
     - SRAM clock pins against their group's mean (SS)
     - Area (um2)
   * - Run 004's layout, no gates
     - +25.2
     - +6.0
     - -4 to +7
     - 14,009
   * - Gates, SRAM buffer one level above the leaf's parent
     - -17.4 (finish stage)
     - +5.5
     - +1 to +53
     - 14,070
   * - Gates, buffer two levels above, shift cut of the D checks
     - +25.3
     - +7.1
     - -3 to +38
     - 13,984
   * - The same with the new power grid (run 009's layout)
     - +18.4
     - +5.9
     - +15 to +98 (a gate moved by repair, run 009)
     - 14,008

The -17.4 ps of the second layout came from the finish stage's own timing,
whose reference pin for the port budgets was picked before the parasitics
were read; the sign-off timing of that layout gave +12.9 ps setup and
+5.3 ps hold (``signoff run --only slack``). Its SRAM clock pins arrived up to
53 ps after their group's mean, so the buffer was hung one level higher.

Bench, RTL check and mutants on the gated RTL: the bench passes 16 of 16
items and the RTL check 7 of 7; the mutant runs of run 008 were made on it.
The equivalence of the placed netlist with the RTL was proved in CI's flow
(65 s).

The power that the gates save is measured by run 009's sign-off power
checks.
