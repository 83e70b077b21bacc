002: first placement
====================

The first placement of the full design, at ``WINDOW_DEPTH`` 16, with scan
flops swapped in, sixteen chains stitched and ports buffered, but before any
timing repair, gave a worst setup slack of -106.9 ps and -10,409 ps in total
at SS in ``func``, with hold at +24.1 ps. There were 101,810 cells
(3,420 taps, 11,266 flops, 12,011 repair buffers and inverters) and 51%
utilization.

.. list-table:: Worst paths
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``u_dispatch.d2_uop`` to ``d3_latest``
     - -106.9
     - 33 stages: compares, latency lookups and the source selection were
       left in D3 ahead of the maximum
   * - ``u_window.age_q`` to ``u_bank7.stamp``
     - -72.8
     - the window escape chooses the youngest entry, recovery assigns refile
       ports and the bank decodes them, all in one cycle
   * - ``u_counters.count_q`` increment
     - -65.3
     - a 32-bit adder of 0 to 4 in one cycle
   * - ``lsu_wake_tag`` to ``u_window.mark1_q``
     - -47.7
     - the LSU wakeup arrives at 765 ps and fans out to every window source
   * - ``u_promote.p3_ready_q``
     - -46.1
     - SRAM read, crossbar and scoreboard lookup in P2
   * - ``lsu_cancel`` to ``u_recovery``
     - -44.5
     - cancel compare ahead of the refile choice
   * - ``wb_tag`` to ``u_window.valid_q``
     - -33.4
     - the wakeup-select loop

Fix. The dispatch chain is restructured so that D3 holds one add and a
four-input maximum, the refile ports are registered at the output of
recovery, the counters get a short carry path, and the cancel reaches
recovery's flops through one compare. The LSU, wakeup and P2 paths are left
to timing repair at placement, which this run did not have.
