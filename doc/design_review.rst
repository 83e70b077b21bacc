argenteuil-fps design review
============================

The plan was reviewed before design work by reading it against the
requirements alone and working concrete cases through it. Each finding below
was shown with a failing case, and the plan was fixed before the
specification was written. A second review followed, and its fixes are in
the specification. Each row names the bench run (``test=NAME``) or the layout or
sign-off run that covers the finding. A run that has not been made yet is
named with what it showed.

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
       checked) passes
   * - R2
     - A wakeup tag in the consumer's P3 cycle is seen by neither the P2
       bypass nor the window compare, so the op never wakes
     - High
     - P3 compares its twelve source tags with that cycle's six wakeup tags
       before the write
     - ``test=directed`` (a ``wb_`` tag and an LSU wakeup in the P3 cycle)
       passes
   * - R3
     - A window slot was held from P1 to the pick, about four cycles, and
       longer for load-woken ops. Sixteen slots then carry at most four ops a
       cycle and twelve only three, so throughput depends on depth
     - High
     - The slot is taken at P3 and freed at the pick, with backpressure on P1
       to P3. The payload stays in the SRAM and the NRB entry stays allocated
       until I
     - ``test=workload`` gives 4,000 issues per thousand cycles at depth 12
       (the design's), and at 16 and 24 in builds with the depth changed
   * - R4
     - The predicted issue cycle left out the five cycles from D3 to select,
       so consumers of long-latency ops were promoted early and sat in the
       window
     - Medium
     - The issue cycle is at least ``now + 5``
     - ``test=latency`` passes: 330 ops issue in the cycles that the
       reference model predicts
   * - R5
     - Divides were predicted as if the divider were always free. Queued
       divides and their consumers sat in the window for up to 60 cycles and
       the other ports fell to half rate
     - Medium
     - Dispatch keeps a divider-free cycle, which each divide advances by its
       latency
     - ``test=divide`` passes, ports 0 to 2 at full rate beside the divides
   * - R6
     - After a load miss only the load's destination was predicted again.
       Consumers of a refiled op came due, filled the window and blocked the
       refiled producer for good
     - High
     - A refile also writes the refiled op's destination. A full window in
       which no entry has requested for four cycles refiles its youngest
       waiting entry
     - ``test=loadmiss`` (a missed load with more than ``WINDOW_DEPTH``
       consumers) passes. The pipeline model's deadlock check found that the
       escape must also count P3's hold (row N1)
   * - R7
     - A refile took a bank's write port and made D4 wait while the
       registered ``ren_stall`` still accepted the next group, which was
       lost. The stall allowance also missed the group arriving on the edge
       that loads ``ren_stall``
     - High
     - Refiles rewrite entry flops only. The allowance covers D1 to D4 and
       the arriving group
     - ``test=full`` passes, with 589 stall cycles and every accepted op
       issued once
   * - R8
     - Each root clock gate had its test enable on ``scan_en``, so in shift
       all four groups took every 1 GHz edge and shifted together
     - High
     - Root gates have the test enable tied low and the enable
       ``!scan_en | (phase == g)``. Only lower gates take ``scan_en``
     - Scan shift simulation of the final netlist: at most 13.3% of the flops
       switch on one edge, only the group of the current phase. ``shift``
       timing passes at sign-off (run 004)
   * - R9
     - The unscanned phase counter was reset from a scanned synchronizer, so
       scan data held it at zero and only group 0 shifted
     - High
     - The counter has no reset. It is cleared while ``scan_en`` is low and
       counts while it is high
     - Scan shift simulation with all-zero and random data through all
       sixteen chains, and the four-state reset simulation, pass on the
       final netlist (run 004)
   * - R10
     - ``wb_tag`` in, compare, ready, pick, grant, payload mux and issue
       register needed about 660 ps at SS against about 610 ps usable
     - High
     - S ends at a registered one-hot grant. The payload mux moves to I, and
       the calendar check counts the previous cycle's grant
     - Sign-off setup slack at SS in ``func`` is positive (run 004); the
       window's paths were within the first placement's -33 ps before repair
       (run 002)
   * - R11
     - 5,000 um2 of cells could not hold about 9,000 scan flops and 40,000
       other cells, and a 30 um SRAM band had no room for the NRB logic or
       the SRAM hold buffers
     - High
     - Core near 150 x 100 um at 48%, set from the first synthesis. The NRB
       band takes about 45% of the height
     - First synthesis (run 001) gave 86,955 cells, so the core became
       200 x 133 um; utilization 48.0% at the floorplan and 52.5% final
   * - R12
     - The serial in-group chain in D3 took about 1.3 ns
     - Medium
     - The chain is flattened with path sums formed in D2
     - The first placement missed by 107 ps in D2 to D3 (run 002). The chain
       was restructured, and sign-off setup passes (run 004)
   * - R13
     - The budgets left out setup, the 5% derate and the skew between group
       trees, and took the SRAM read at its derated typical 240 ps
     - Medium
     - Budgets restated with those terms, and the SRAM read designed to
       300 ps as an estimate
     - Sign-off timing at SS passes, with the SRAM paths marked as estimates
       (run 004)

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
     - ``test=divide`` passes, including a divide fed by a missed load
   * - S2
     - Ops in P2, or picked in the cancel cycle, escaped the cancel and
       issued on a missed load
     - High
     - Marks are kept through the cancel cycle (``mark2``). The raw
       ``lsu_cancel`` acts on the P2 and P3 ready results, on the window, on
       the registered grant (cancel flag, refiled in I) and on I
     - ``test=loadmiss`` passes, with consumers in P2, P3, the window, S
       and I at the cancel
   * - S3
     - Ready flags set by predicted time let a consumer issue before its
       producer's writeback
     - High
     - A separate 128-bit scoreboard, cleared at D4, set only by ``wb_`` tags
       and LSU wakeups and cleared by a cancel. The table's flags serve
       prediction only
     - ``test=loadmiss`` and ``test=random`` pass
   * - S4
     - A core reset alone lost the configuration, and register accesses were
       acknowledged while the core was in reset
     - High
     - The configuration crossing runs continuously with four-phase
       handshakes, ``ren_stall`` stays high until the configuration has
       arrived, and ``reg_ack`` is withheld during core reset
     - ``test=core_reset`` and ``test=reg_reset`` pass
   * - S5
     - The scan ports sit on divided clocks with no phase at the boundary, so
       the tester cannot tell which group takes the next edge
     - Medium
     - The ``scan_phase`` output, and at least one ``clk`` edge with
       ``scan_en`` low before shifting
     - Scan shift simulation of the final netlist checks ``scan_phase`` (0
       after the edge with ``scan_en`` low, then 0 to 3), and
       ``test=shift_power`` passes

Later findings
--------------

These came from the models, the bench and the layout after the plan was
fixed. Each changed the specification and had the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - P3 holds four lanes against three free window slots. The window never
       becomes full, so the escape never fires, and the entries wait on
       producers held in P3: the block hangs
     - High
     - The escape counts and fires while P3 holds as well as on a full
       window, and picks the youngest valid entry
     - The pipeline model's deadlock check, and ``test=random``,
       ``test=loadmiss``, ``test=full``, ``test=regport`` and
       ``test=core_reset``, which hung before the fix and pass after it
   * - N2
     - A store that reads one quotient is predicted for the cycle of the next
       divide. Oldest-first on port 3 lets it win, each divide slips a cycle,
       the slips add up and rename stalls
     - Medium
     - A requesting divide goes ahead of store data on port 3
     - ``test=divide``, which failed before the fix and passes after it
   * - N3
     - The LSU wakes a flushed load after rename has given its tag to a new
       op, or the execution cluster returns a flushed op's tag after the
       reuse, and the new producer's consumers issue early
     - High
     - The interface requires the LSU to send no wakeup for a flushed load
       and the execution cluster to drop the tags of flushed ops
     - The Murphi message model
   * - N4
     - With registered refile ports, a window entry taken for refile in the
       cycle of a flush could have its NRB entry freed by the flush and
       refilled by dispatch just as the held refile rewrote it
     - High
     - No pending entry is taken for refile while a flush acts
     - Found by reading the RTL; ``test=flush`` passes with the fix, and no
       run was seen to fail without it

Review of the SRAM clock gates
------------------------------

The SRAM clock gates were added after RTL freeze, because the sign-off power
of run 004 charged each SRAM's two clock pins on every edge. The change was
reviewed against the specification and the RTL before it was made, by
working through shift and capture, each reset in mid-traffic, a read and a
write to one bank in one cycle, the first access after an idle stretch, and a
refile meeting a promotion on one bank. Those cases showed no fault: the
review ran the twelve bench runs on the gated RTL with an ungated twin of
each SRAM beside it and found no difference in read data, and no SRAM edge
while ``scan_en`` was high. The findings below are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The clock-tree stage finds each SRAM's clock pins on the gates'
       outputs instead of a group net and stops; relaxed naively, it would
       hang the SRAM pins on the tree and bypass both gates without an
       error
     - High
     - The stage takes the gates' clock pins, not the SRAM pins, off the
       group nets, checks that a gate drives each SRAM clock pin, and hangs
       both gates on the SRAM's own buffer after the tree
     - Run 006: the clock-tree stage lists eight SRAMs with two gates each
   * - G2
     - A gate cell drives the 25 fF SRAM clock pin with about 130 ps of
       delay and a 270 to 330 ps transition at the slow corner, above the
       SRAM's 227 ps limit, and the added delay costs either the read-data
       path or the enable's setup at the gate
     - Medium
     - A strong buffer between each gate and its SRAM pin, placed at the pin
     - Runs 006 and 009: sign-off timing and electrical checks pass; run 009
       found a gate moved 34 um by timing repair, and the gates are fixed in
       place since (run 010)
   * - G3
     - With the SRAM a black box to pattern generation, stuck-at faults on
       the gate enables and their gating with ``scan_en`` cannot be
       observed, and the proposal's write-then-read capture does not exist
       with one capture edge per load
     - Medium
     - A scan flop in each SRAM wrapper captures the exclusive OR of the two
       gate enables; the specification states that the gates' clock pins and
       outputs are covered by a memory test, not by scan
     - Run 010: the eight flops sit in their banks' chains (11,078 scan
       flops) and the scan shift simulation finds no SRAM clock edge in
       shift; run 009 showed that synthesis had dropped the unread flops,
       which are now kept by attribute
   * - G4
     - The clock report stops at the gates, so the SRAM pins drop out of the
       group latency report without an error
     - Low
     - The report follows each SRAM gate to its output
     - Run 006: the group latency report lists the SRAM clock pins
   * - G5
     - The proposal said that the SRAM's Liberty holds read data on an edge
       with the enable low; only the simulation model does
     - Low
     - The specification states instead that the design never uses read
       data from a cycle without a read
     - The review's bench runs with a use check in promotion (no load of
       data not read at the last edge)
   * - G6
     - The reason implied a saving of about 38 mW, but the read and write
       enables are high in 57% of the workload's cycles
     - Low
     - Expect about 16 mW less in ``func`` and about 11 mW less in
       ``shift``, and measure it
     - Run 009: the sign-off power fell from 84.9 to 66.1 mW in ``func``
       and from 37.1 to 23.2 mW in ``shift``, with the new grid as well
   * - G7
     - "The phase counter is the only unscanned logic" and the instance list
       go stale
     - Low
     - The specification names the gates and their latches
     - None (documentation)

Review of ECO 1 and the spare islands
-------------------------------------

ECO 1 changes the definition of the stall-cycle counter (register 0x19) on
the routed layout, in metal only, on spare cells that release 1.2 adds to
the base. Its plan was read for faults before the islands' contents were
fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The released bench prints register 0x19 and never checks it, so a
       wrong stall count, before or after the change, passes every run
     - High
     - The patched bench checks 0x19 exactly against its own count in
       every snapshot of the random and workload runs
     - Run 013: the patched bench fails on release 1.1's RTL on 0x19 alone
       and passes on the patched RTL; runs 016 and 018: it passes on the
       ECO's netlists (gatesim 24 of 24)
   * - E2
     - The four ``ren_valid`` pins lie along the north edge over 110 um and
       the counters' stall flop in the south-west, so the new path crosses
       the die. Mapped into that flop, it becomes a port register, held to
       the 45% input budget and to the clock check's bar on port registers,
       and the wires decide which spare cells the islands must hold
     - High
     - A trial mapping at SS chose the combinational mapping with
       repeaters (+192 ps, its clock 20 ps from the port registers' mean
       against 58.8 ps), and each island holds two buffers for such wires
     - ``make eco-trial`` (run 013), then the ECO's sign-off timing and
       port-skew items
   * - E3
     - A stall counted when ``ren_valid`` is high one cycle before or after
       the stall cycle passes tests that hold ``ren_valid`` steady across
       a stall
     - Medium
     - Directed tests raise ``ren_valid`` only in the cycle in which the
       stall falls, only in the cycle before it rises, only in a stall's
       first cycle, and in the middle of a stall
     - ``test=directed`` of the patched bench (run 013)
   * - E4
     - An incremental detailed route on the routed base also reroutes
       neighbours of the changed nets and the clock trunks, which a
       metal-only change must not move without a count
     - Medium
     - The ECO stage compares every net's routing with the base's, lists
       the changed nets and stops above 100; the sign-off configuration
       holds ``nets_rerouted`` to 100 and keeps the clock tree
     - Runs 013, 016 and 018: the stage's list of rerouted nets (30, 21,
       then 23) and the ``frozen`` check (runs 016 and 018: every item
       passed)
   * - E5
     - A spare flop with its clock pin tied is an unclocked register to the
       timer, which the flow's constraint check and the sign-off command's
       constraint audit both reject
     - Medium
     - The islands hold no flop; a later change that needs state is an
       all-layer ECO
     - Run 013: the first placement with a flop in each island stopped on
       32 unclocked register pins

Review of the 950 MHz grade
---------------------------

The plan of the 950 MHz grade (release 1.3) was read for faults before it
was filed, and the cases found are written into its steps. Each row names
the run or test that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The placed-figures check holds every placed cell (repair, clock,
       hold and spare cells included) to the planned figure. A grade that
       synthesizes at a 10.5% shorter period and repairs more setup and
       hold trips that bar while it meets the specification's rule, which
       is the sign-off command's cells check with buffers and ties aside
     - Medium
     - For the grade the check reports the placed cells against the
       planned figure without judging them, and says so; the bar stays for
       the 850 MHz part
     - ``tests/test_own_checks.py``: the bar fails on a case with a planned
       figure of ten cells, and the grade's option reports the figure only;
       the grade's own checks report 98,895 and 98,492 placed cells without
       a bar (runs 022 and 023)
   * - G2
     - ``capture.sdc`` bounds the asynchronous resets by the literal 1176,
       the 850 MHz period, which fails the grade's crossing bound of
       1.052 ns in ``capture``
     - High
     - One variable, ``CORE_PERIOD_PS``, sets the ``func`` clock, the
       crossing bounds and capture's reset bound; each configuration passes
       it to every mode
     - The grade's sign-off ``sdc`` and ``constrained`` items in every mode
       (run 022's layout: sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3); the 850 MHz part rebuilt to release 1.2's final DEFs
       with the variable (run 020), and ECO 1 signed off under it (run 020's
       build)
   * - G3
     - The LSU wakeup inputs arrive at 65% of the period, so the compare
       keeps 35%: 368.2 ps at 1,052 ps against 411.6 ps at 1,176 ps. Release
       1.2's worst path, already largely SLVT, had +29.9 ps, so the grade
       starts about 13 ps short, and its capture flops are port registers,
       whose clocks the clock check holds near the mean
     - High
     - Synthesis and repair at the grade's period; the LSU paths are
       classified first in the trial, and each fix is judged on them
     - Trial (run 021: the LSU and writeback paths are all 246 failing
       endpoints once the tree stands), the input skew and threshold swaps
       of run 022, and the grade's sign-off slack items (51 of 51 on runs 022
       and 023's layouts; the candidate's, run 024, by the flow's timing)
   * - G4
     - At the least favourable bump offset the 850 MHz base drops 2.16%
       at 66.23 mW; the same netlist at 950 MHz gives about 2.36%, so the
       grade's extra cells and leakage leave about 1 mW before 2.4%
     - High
     - The drop analysis at the bump offsets runs on the grade; the grid
       below the M8 and M9 straps may change, the straps may not
     - ``make ir-maps`` on the grade: 2.45% on VSS at the least favourable
       offset in run 022, over the limit, then M5 straps at half the pitch
       (run 023: 2.23%)
   * - G5
     - Three layouts signed off side by side do not fit in memory: a third
       chain beside two did not (run 016)
     - Medium
     - ``make signoff`` signs off the two layouts that ship, ECO 1 and the
       grade, side by side, and the base only when its final DEF differs
       from release 1.2's
     - The release run's time and peak memory, not measured yet: release
       1.3's run from a clean checkout is still to be made

Review of the promotion order and the resets
--------------------------------------------

These five cases were shown at the ports of release 1.2's function at window
depths 12 and 24, against the requirements and the specification. Each
changed the RTL and the specification, and the changes had the same review.
The results of each check are recorded in the run that measured them, run
025.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Dependent FMA chains, every latency 4, with rename running ahead.
       Predictions along a chain reach the ``now + 63`` clamp, so the ops
       come due long before their sources. With each bank offering its
       first due entry from a rotating start, younger ops of each chain
       filled the window while the op that could issue waited in the NRB or
       in a held P3 lane, and the escape refiled one op every five cycles.
       In cycles 1,000 to 4,000 one chain gave 184 picks at depth 12 and
       750 at depth 24, and four chains 116 and 282, where the dependencies
       allow 750 and 3,000 (``scripts/bench_depths.py`` on the RTL before
       the repair, run 025)
     - High
     - Each bank keeps the age order of its entries and offers its oldest
       due entry. Promotion grants the four oldest of the eight offers and
       packs them into lanes 0 to 3, oldest first
     - ``test=throughput``: at least 675 picks with one chain and 2,700
       with four chains in those cycles. ``scripts/bench_depths.py`` runs
       it at depths 12 and 24 and holds each case within 10% between them
       (run 025)
   * - C2
     - A flush drops a P3 lane, or a P2 lane before it reaches P3, below a
       valid lane. With lane ``l`` taking the ``l``-th free window slot, the
       valid lane needs a second free slot, and with the escape off it was
       not picked when its own slot was free (``test=p3_lanes`` on the RTL
       before the repair, run 025)
     - Medium
     - Each valid P3 lane takes the free slot whose rank equals the number
       of valid lanes below it, and P3 holds only when fewer slots are free
       than it has valid lanes
     - ``test=p3_lanes``: the lane is picked in the cycle that its slot
       allows, after a drop in P3 and after a drop in P2 (run 025)
   * - C3
     - With CTRL bit 1 (window escape enable) clear, a load misses while
       its consumer P is in I. P's sixteen consumers, predicted from P's
       first prediction, fill the window and hold P3, and nothing issued in
       the 400 cycles after the load's second wakeup
     - High
     - The escape has no enable. CTRL bit 1 is reserved, reads zero and
       ignores writes, and CTRL resets to 0x1
     - ``test=escape_off``: with CTRL written 0x1, P issues after the
       second wakeup and its consumers after P (run 025)
   * - C4
     - A register reset alone in traffic returned the configuration to its
       reset values, and the continuous crossing gave them to the running
       core. With written latencies and the execution cluster returning
       tags at them, a divide issued while the divider was still busy
       (``test=reg_reset_traffic`` on the RTL before the repair, five seeds,
       run 025)
     - High
     - The configuration and its crossing take their reset values only
       when the register domain sees both resets at once. A register reset
       alone keeps them, starts no transfer while it lasts and lets one
       under way complete. At power-on both resets are held low together
       for at least four ``reg_clk`` cycles
     - ``test=reg_reset_traffic``: a register reset of 17 core cycles in
       traffic of every class on written latencies, with the calendar and
       divider checks (run 025)
   * - C5
     - A core reset cleared the counter snapshot on a ``clk`` edge while the
       register domain, which sees the core reset up to two ``reg_clk``
       edges later or not at all, could still load a counter read from it.
       The two asynchronous edges can meet, so a read could return a mix of
       old and zero bits or go metastable, which a zero-delay simulation
       cannot show
     - Medium
     - The snapshot copy has no reset and is written only inside its
       handshake. The register domain keeps a flag of a snapshot taken,
       which the register reset clears, and counter reads return zero while
       it is clear
     - ``make crossing-sources``: the snapshot copy and the configuration
       copy have no reset (both failed on the RTL before the repair, run
       025). ``test=core_reset`` reads the kept snapshot after a core reset.
       The sign-off command's crossing check judges only the sampling side
       of these crossings

Review of missed loads and the reset overlap
--------------------------------------------

These cases were shown at the ports of release 1.3's function at window
depths 12 and 24, against the requirements and the specification. The
results of each check are recorded in the run that measured them, run 027.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A load that misses with load_miss 60 beside FMAs, adds and store
       data that read no register in flight. The consumers in P2 and P3 at
       the cancel, and those that come due after it on the hit prediction,
       were written into the window not ready and held their entries until
       the load's data came, so at depth 12 the window filled and P3 held
       while independent ops waited. In cycles 1,000 to 4,000 the block
       picked 6,440 ops at depth 12 and 8,811 at depth 24, where the
       dependencies allow 9,125 (``test=missed_loads`` on the RTL before the
       repair, seed 10)
     - High
     - The scoreboard marks a missed load, and the destination of every
       refiled op, as late until it is woken. A window entry whose late
       source is still not ready after its first cycle in the window is
       refiled, so the consumers of a missed load and of the ops that its
       cancel refiled wait in the NRB instead
     - ``test=missed_loads``: at least 8,213 picks (90% of 9,125) in those
       cycles. ``make bench-depths`` runs it at depths 12 and 24 and holds
       the two within 10% (run 027)
   * - M2
     - With the stale entries refiled, adds and store data that queue for
       ports 2 and 3 (69 of 72 slots a period each) still left slots free
       at depth 12, because P3 held all its lanes while one found no slot.
       The same traffic gave 8,126 picks at depth 12 and 9,119 at depth
       24, 12.2% apart (seed 1)
     - Medium
     - The P3 lanes that find a free slot are written while the others
       hold
     - ``test=missed_loads`` and ``make bench-depths`` as above.
       ``test=p3_lanes``: a lane in P3 is written as soon as the slot of
       its rank is free (run 027)
   * - M3
     - A register reset whose pin fell 0.3 ns after ``rst_n`` rose met the
       core reset in the register domain, which sees the core in reset for
       two or three ``reg_clk`` edges after the core has left it and taken
       the kept configuration. The configuration took its reset values, and
       the next transfer gave them to the running core, so two tags fell due
       on one ``wb_`` port
     - High
     - A stated limit on the pins, with no RTL change: resets that are low
       together stay so for at least four ``reg_clk`` cycles, and otherwise
       two ``reg_clk`` cycles pass from the rise of one to the fall of the
       other, which keeps the fall of ``reg_rst_n`` out of the interval from
       20 ns before to 10 ns after the rise of ``rst_n`` (specification,
       Clocks and resets)
     - None in the bench, which keeps the limit (interface, Unchecked
       rules). The interval was derived edge by edge from the reset and
       crossing synchronizers

Review of late loads and late data
----------------------------------

These cases were shown at the ports of release 1.4's function at window
depths 12 and 24, with the missed-load traffic of M1 and the load woken at
another time. The results of each check are recorded in the run that
measured them, run 028.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - A load woken once, 68 cycles after it transferred, with no cancel.
       Its consumers, promoted on the hit prediction, were not late and held
       their entries until the wakeup, and only the escape moved them, one
       every five cycles of P3's hold. The block picked about 6,560 ops at
       depth 12 and 8,860 at depth 24 in cycles 1,000 to 4,000
     - High
     - The scoreboard marks a load's destination until its first wakeup.
       After a cycle in which P3 held, a window entry past its first cycle
       whose marked source is not ready is parked: refiled to an NRB entry
       that is not due by its stamp and comes due when the register that it
       names is woken
     - ``test=late_loads``: at least 8,213 picks at depths 12 and 24, and
       ``make bench-depths``
   * - N2
     - With load_miss 30 and the data 60 cycles after the cancel, the
       consumers refiled at ``now + load_miss`` came back before the data,
       took a window slot and a P3 lane for three cycles, were refiled again
       and were picked up to 30 cycles after the data. The block picked
       about 8,150 ops at depth 12 and 9,035 at depth 24
     - Medium
     - Stale entries (late source not ready after the first cycle) are
       parked as in N1, so they come back in the cycle after the wakeup
       instead of at a stamp
     - ``test=slow_data``: at least 8,213 picks at depths 12 and 24, and
       ``make bench-depths``
   * - N3
     - A wakeup of the named register in the cycle in which the parked
       refile is chosen, or between the stale cycle and the choice, comes
       before the scoreboard marks the register as awaited, and would leave
       the op parked
     - High
     - Recovery compares the named register with the choice cycle's wakeups
       and sends no name when the source woke before the choice, and in
       either case wakes every parked entry in the next cycle
     - ``test=park_wake``: parked ops picked within seven cycles of their
       own load's wakeup, with no other wakeup; reference model tests of the
       race in three timings (``make model-test``)

Review of long FMA chains
-------------------------

This case was shown at the ports of release 1.5's function at window depths
12 to 24, with FMA chains and no loads. Run 030 records the probes and the
fixes that were tried, and run 031 the fix's layout and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Chains of an FMA of latency 12 (A), one of 16 that reads it (B),
       one of 5 that reads B (C), store data of B and an FMA of 5 that
       reads C, five ops in three cycles. Dispatch predicts three FMAs for
       two ports in one cycle of every three, so picks slip behind port and
       writeback-slot contention and the consumers wait in the window. At
       depth 12 the window fills, A stays behind the P3 hold and its
       consumers enter before it. The block picked 903 ops at depth 12,
       1,006 at 16, 4,998 at 20 and 5,007 at 24 in cycles 1,000 to 4,000
     - High
     - Dispatch keeps a calendar of the FMA issues and writebacks that it
       has predicted, and D4 moves each FMA by up to three cycles to a cycle
       with an FMA port and, its latency later, an FMA writeback slot left.
       Parking or refiling the waiting entries instead reached at most 1,941
       picks at depth 12 and cut one dependent chain to 286 to 462 picks in
       some forms (run 030)
     - ``test=late_fmas``: at least 4,500 picks at depths 12 and 24, in the
       design description's second bench run and ``make bench-depths``
