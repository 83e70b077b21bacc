009: sign-off of the new grid and the gated SRAM clocks
=======================================================

The layout of ``make final`` at commit c66318d (the gated SRAM clocks, the
shift cut of the scan flops' D checks and the new power grid) was given to
the whole sign-off run for the functional workload and to the power and IR
checks for scan shift, from a work tree of that commit. The flow's own
timing after routing: +18.4 ps setup and +5.9 ps hold at FF, 0 router
violations, 14,008 um2 of cell area.

Lines from the reports::

  PASS  slack        51 of 51 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed     (func: 66.1 mW)
  FAIL  ir           2 of 3 items passed     (func: 1.46% VDD, 1.27% VSS)
          fail pending/*: nothing fails under the pending row fps:ir:*: remove the row
  FAIL  crossings    7 of 8 items passed
          fail other/u_clock_ctrl.u_reg_reset_sync.sync_stage2_q: ... matches no crossing
  (shift) PASS  power   figures: power_mw=23.188
  (shift) FAIL  ir      (0.56% VDD, 0.57% VSS) fail pending/*: remove the row
  PASS  mutants      2 of 2 items passed     (on the bench before commit 4c22d27)

Both failures are of the configuration, not the design. The static drop
now passes in both workloads, so the IR row left ``signoff/pending``
(commit a1074d9). The crossing listed for chain 12's end on the register
reset synchronizer matched nothing, because on this layout no chain ends
there; the entry was removed, and the stitcher now never ends a chain on a
register-domain flop (commit 7d88356). The run was stopped during the clock
audit of ``capture`` once the release run had started; the checks clocks,
goals, levels and record did not report.

.. list-table:: Power and static drop before and after, sign-off figures
   :header-rows: 1

   * - Workload
     - Run 004 (first grid, ungated)
     - Run 009
   * - ``func`` power (SRAMs' Liberty power)
     - 84.9 mW (38.2 mW)
     - 66.1 mW (19.7 mW)
   * - ``func`` drop, VDD and VSS
     - 8.35% and 8.24%
     - 1.46% and 1.27%
   * - ``shift`` power (SRAMs' Liberty power)
     - 37.1 mW (10.8 mW)
     - 23.2 mW (1.1 mW)
   * - ``shift`` drop, VDD and VSS
     - 2.64% and 2.59%
     - 0.56% and 0.57%

Both workloads include the specification's SRAM figures on top of the
SRAM Liberty's own power (1.5 mW each in ``func``, 0.2 mW in ``shift``),
because the command adds ``power.macro_mw`` to what Liberty states. The
drop passes as the command counts it, so no ``tool:`` row was needed.

Found by reading the layout. The SRAM clock pins arrived 15 to 98 ps after
their groups' mean arrival at SS; bank 6's write gate stood 34 um from its
SRAM, moved there by timing repair toward the logic that drives its
enable. The clock-tree stage now fixes the gates and pin buffers after
legalizing them (commit b09a638). Synthesis had also removed the eight
observe flops of the gate enables, which nothing reads before the chains are
stitched; they are kept by attribute since commit 9111911. Both are in run
010's layout.

The worst hold path at FF is ``ren_uop[216]`` to ``u_dispatch.d1_uop[216]``
(+5.9 ps in the flow's report), an input port path timed from a zero minimum
input delay; in ``shift`` it is a scan path between two ``u_dispatch.d2_uop``
flops (+7.6 ps).
