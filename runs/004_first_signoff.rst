004: first whole sign-off run
=============================

The sign-off command ran on the layout of run 003 (``make final`` at the RTL
of commit 5b1ca8a, frozen outline), with ``-j 4``. A rebuild from the
committed scripts gave the same final DEF, by checksum.

.. list-table:: Worst slack from the sign-off timing, in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``
     - +26.4
     - +173.1
     - +19.7
     - +5.9
   * - ``shift``
     - +85.1
     - +366.1
     - +19.7
     - +5.9
   * - ``capture``
     - +1,014.4
     - +1,136.0
     - +19.7
     - +5.9

Lines from the report::

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
          note: 33870 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 4652 of 34317 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input"
  FAIL  crossings    6 of 7 items passed
          fail unlisted/func: u_clock_ctrl.u_reg_reset_sync.sync_stage2_q (reg_clk) to scan_out[12] (clk)
  ERROR mutants, power, ir: the bench does not build

Causes and fixes. The eleven unread inputs are ``reg_wdata`` bits that no
register field holds; they are listed with that reason. The crossing is
chain 12 ending on the register reset synchronizer's last stage, which
reaches ``scan_out[12]`` only in shift, where both sides run on group 3's
clock; it is listed as such. Mutants, power and IR found the testbench in
the middle of an edit, so they did not run in this pass: mutants passed in
a separate run of the committed bench (29 of 30 and 15 of 20 caught), and
power and IR were run again on their own (below).

The project's own checks on the final netlist and DEF all passed: the scan
shift simulation (sixteen chains, all-zero and random data, at most 13.3%
of the flops switching on one edge and only in the group of the current
phase), the four-state reset simulation of the RTL and the netlist, and
the placed figures (utilization 52.5%, group shares 26.5, 25.5, 23.8 and
24.1%, SLVT 13.0%, 96,837 placed cells with the SRAMs).

Power and IR drop, run again on their own with ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - SRAM power (mW)
     - Drop VDD
     - Drop VSS
     - Limit
   * - ``func``, ``test=workload``
     - 84.9
     - 50.0
     - 8.35%
     - 8.24%
     - 2.4%
   * - ``shift``, ``test=shift_power``
     - 37.1
     - 13.7
     - 2.64%
     - 2.59%
     - 2.4%

Both drops peak at the SRAMs in the middle band, the points farthest from
the four bumps of each rail. The SRAM power is not the specification's: the
command adds the stated 1.5 mW (0.2 mW in shift) to what the SRAM's Liberty
already gives, about 4.75 mW each in ``func``. The grid is the next work:
wider M8 and M9 straps and feed points over the whole of each bump, and an
SRAM view whose own power is zero so that the specification's figure alone
counts. Mutants were run again on the committed bench in the CI run: 29 of
30 and 15 of 20 caught.
