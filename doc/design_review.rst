argenteuil-fps design review
============================

The plan was reviewed before design work by reading it against the
requirements alone and working concrete cases through it. Each finding below
was shown with a failing case, and the plan was fixed before the
specification was written. A second review followed, and its fixes are in
the specification. Each row names the bench run (``test=NAME``) or the layout or
sign-off run that covers the finding. A run that has not been made yet is
marked "to be run".

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A group reads the ready-time table in D2 before the two older groups
       write it in D4. A consumer of the previous group's op sees a stale
       stamp, is promoted early, and sixteen such consumers fill the window
       while their producers wait in the NRB, so the block hangs
     - High
     - D2 also matches each source against the eight destinations of the
       groups in D3 and D4
     - ``test=directed`` (chains across consecutive groups, predicted cycles
       checked), to be run
   * - R2
     - A wakeup tag in the consumer's P3 cycle is seen by neither the P2
       bypass nor the window compare, so the op never wakes
     - High
     - P3 compares its twelve source tags with that cycle's six wakeup tags
       before the write
     - ``test=directed`` (a ``wb_`` tag and an LSU wakeup in the P3 cycle),
       to be run
   * - R3
     - A window slot was held from P1 to the pick, about four cycles, and
       longer for load-woken ops. Sixteen slots then carry at most four ops a
       cycle and twelve only three, so throughput depends on depth
     - High
     - The slot is taken at P3 and freed at the pick, with backpressure on P1
       to P3. The payload stays in the SRAM and the NRB entry stays allocated
       until I
     - ``test=workload`` at depth 16, to be run. Depths 12 and 24, to be run
   * - R4
     - The predicted issue cycle left out the five cycles from D3 to select,
       so consumers of long-latency ops were promoted early and sat in the
       window
     - Medium
     - The issue cycle is at least ``now + 5``
     - ``test=latency`` (pick cycles against the reference model), to be run
   * - R5
     - Divides were predicted as if the divider were always free. Queued
       divides and their consumers sat in the window for up to 60 cycles and
       the other ports fell to half rate
     - Medium
     - Dispatch keeps a divider-free cycle, which each divide advances by its
       latency
     - ``test=divide``, to be run
   * - R6
     - After a load miss only the load's destination was predicted again.
       Consumers of a refiled op came due, filled the window and blocked the
       refiled producer for good
     - High
     - A refile also writes the refiled op's destination. A full window in
       which no entry has requested for four cycles refiles its youngest
       waiting entry
     - ``test=loadmiss`` (a missed load with more than ``WINDOW_DEPTH``
       consumers) and the pipeline model's deadlock check, to be run
   * - R7
     - A refile took a bank's write port and made D4 wait while the
       registered ``ren_stall`` still accepted the next group, which was
       lost. The stall allowance also missed the group arriving on the edge
       that loads ``ren_stall``
     - High
     - Refiles rewrite entry flops only. The allowance covers D1 to D4 and
       the arriving group
     - ``test=full``, to be run
   * - R8
     - Each root clock gate had its test enable on ``scan_en``, so in shift
       all four groups took every 1 GHz edge and shifted together
     - High
     - Root gates have the test enable tied low and the enable
       ``!scan_en | (phase == g)``. Only lower gates take ``scan_en``
     - Scan shift simulation of the netlist counting the flops that switch on
       each edge, and ``shift`` timing at sign-off, to be run
   * - R9
     - The unscanned phase counter was reset from a scanned synchronizer, so
       scan data held it at zero and only group 0 shifted
     - High
     - The counter has no reset. It is cleared while ``scan_en`` is low and
       counts while it is high
     - Scan shift simulation with all-zero and random data through every
       chain, and the four-state reset simulation, to be run
   * - R10
     - ``wb_tag`` in, compare, ready, pick, grant, payload mux and issue
       register needed about 660 ps at SS against about 610 ps usable
     - High
     - S ends at a registered one-hot grant. The payload mux moves to I, and
       the calendar check counts the previous cycle's grant
     - Placed timing at SS in ``func``, to be run
   * - R11
     - 5,000 um2 of cells could not hold about 9,000 scan flops and 40,000
       other cells, and a 30 um SRAM band had no room for the NRB logic or
       the SRAM hold buffers
     - High
     - Core near 150 x 100 um at 48%, set from the first synthesis. The NRB
       band takes about 45% of the height
     - First synthesis area and the placement utilization check, to be run
   * - R12
     - The serial in-group chain in D3 took about 1.3 ns
     - Medium
     - The chain is flattened with path sums formed in D2
     - Placed timing of the dispatch paths at SS, to be run
   * - R13
     - The budgets left out setup, the 5% derate and the skew between group
       trees, and took the SRAM read at its derated typical 240 ps
     - Medium
     - Budgets restated with those terms, and the SRAM read designed to
       300 ps as an estimate
     - Sign-off timing at SS, to be run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A divide fed by a missed load issues late, and an independent divide
       predicted for a free divider then issues into the busy divider
     - High
     - A divider-busy counter at select, loaded at the grant and released if
       that divide is cancelled. The spacing at dispatch is a prediction only
     - ``test=divide``, to be run
   * - S2
     - Ops in P2, or picked in the cancel cycle, escaped the cancel and
       issued on a missed load
     - High
     - Marks are kept through the cancel cycle (``mark2``). The raw
       ``lsu_cancel`` acts on the P2 and P3 ready results, on the window, on
       the registered grant (cancel flag, refiled in I) and on I
     - ``test=loadmiss``, to be run
   * - S3
     - Ready flags set by predicted time let a consumer issue before its
       producer's writeback
     - High
     - A separate 128-bit scoreboard, cleared at D4, set only by ``wb_`` tags
       and LSU wakeups and cleared by a cancel. The table's flags serve
       prediction only
     - ``test=loadmiss`` and ``test=random``, to be run
   * - S4
     - A core reset alone lost the configuration, and register accesses were
       acknowledged while the core was in reset
     - High
     - The configuration crossing runs continuously with four-phase
       handshakes, ``ren_stall`` stays high until the configuration has
       arrived, and ``reg_ack`` is withheld during core reset
     - ``test=core_reset`` and ``test=reg_reset``, to be run
   * - S5
     - The scan ports sit on divided clocks with no phase at the boundary, so
       the tester cannot tell which group takes the next edge
     - Medium
     - The ``scan_phase`` output, and at least one ``clk`` edge with
       ``scan_en`` low before shifting
     - Scan shift simulation of the netlist and ``test=shift_power``, to be
       run
