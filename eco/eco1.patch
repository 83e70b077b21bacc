diff --git a/constraints/func.sdc b/constraints/func.sdc
index dc15ff0..8b606d4 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -31,7 +31,8 @@ source constraints/ports.sdc
 functional_budgets clk $clk_period reg_clk $reg_period
 
 # Note that wb_valid, wb_tag, lsu_wake_valid, lsu_wake_tag and lsu_cancel go through the window compare
-# before their first register. Every other input and output is registered next to its pin.
+# before their first register, and ren_valid also crosses the die to the counters' stall event register.
+# Every other input and output is registered next to its pin.
 
 # Asynchronous resets
 set_input_delay -clock clk 0 [get_ports rst_n]
diff --git a/doc/interface.rst b/doc/interface.rst
index 3478c86..9a13bcf 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -371,10 +371,12 @@ is timed against ``clk``, whose period is 1,000 ps in ``shift``, so its
 budget is 500 ps. The functional ports carry nothing in ``shift``, because
 the neighbouring blocks shift too, and are not timed there.
 
-The ``wb_`` and ``lsu_`` inputs drive the window logic directly. Every other
-input is registered near its pin, and each output comes from a flop near its
-pin. ``rst_n`` and ``reg_rst_n`` may change at any time, because each goes
-through a two-stage synchronizer on its domain's clock.
+The ``wb_`` and ``lsu_`` inputs drive the window logic directly, and
+``ren_valid`` also reaches the counters' stall event register in the
+south-west. Every other input is registered near its pin, and each output
+comes from a flop near its pin. ``rst_n`` and ``reg_rst_n`` may change at
+any time, because each goes through a two-stage synchronizer on its domain's
+clock.
 
 Ops, ages and latencies
 -----------------------
@@ -590,7 +592,8 @@ next access in the cycle after the acknowledge.
    * - 0x19
      - Counter
      - read
-     - Stall cycles
+     - Stall cycles: cycles in which ``ren_stall`` is high and some
+       ``ren_valid`` bit is high at the ports
    * - 0x1A
      - Counter
      - read
diff --git a/doc/spec.rst b/doc/spec.rst
index 0e00bc5..81617da 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -508,7 +508,8 @@ Counters
   One-cycle event inputs: dispatched (count of ops accepted, 0 to 4),
   promoted (0 to 4), issued per port (port 3 counts divides and store data),
   cancelled (ops hit, 0 to ``WINDOW_DEPTH + 4``), refiled (0 to 4), flush
-  (events), stall cycle, window-full cycle.
+  (events), stall cycle (``ren_stall`` high while some ``ren_valid`` bit is
+  high at the ports), window-full cycle.
 
 Port protocols
 --------------
@@ -586,11 +587,21 @@ next access in the cycle after the ack.
      - Counters
      - read
      - Snapshot of: dispatched, promoted, issued on ports 0 to 3, cancelled,
-       refiled, flushes, stall cycles, window-full cycles. 32 bits, wrapping
+       refiled, flushes, stall cycles (cycles in which rename offers an op
+       and ``ren_stall`` is high), window-full cycles. 32 bits, wrapping
 
 Unlisted bits read as zero. An access to an unlisted address is acknowledged,
 reads zero and writes nothing.
 
+The stall-cycle counter, 0x19, counts a core cycle when ``ren_stall`` is high
+and at least one bit of ``ren_valid`` is high at the ports in that cycle. It
+therefore gives the dispatch cycles that rename lost. A cycle in which
+``ren_stall`` is high while rename offers nothing does not count, whether
+rename is idle or the core is waiting for its configuration after a reset. The
+count is exact to the cycle, and like the other counts it reaches the counter
+shortly after its event, so take a snapshot a few cycles after the last offer
+when you compare it with an expected count.
+
 Clocks and resets
 -----------------
 
@@ -607,10 +618,11 @@ ages, tags, the age matrix, the issue data) have no reset, so ``iss_uop`` and
 ``lsu_std_valid`` are low. The configuration in the core returns to the reset
 values, the scoreboard to all ready, the ready-time table to all passed, and
 the counters and their snapshot to zero. ``ren_stall`` is high during reset and
-until the core has received the configuration again from the register port. The
-register port withholds ``reg_ack`` while the core is in reset and completes
-the waiting access after it ends. It sees the core reset through a second
-two-stage synchronizer on ``reg_clk``, so at the ``func`` clock periods
+until the core has received the configuration again from the register port, and
+a cycle of this wait counts as a stall cycle only when rename offers an op in
+it. The register port withholds ``reg_ack`` while the core is in reset and
+completes the waiting access after it ends. It sees the core reset through a
+second two-stage synchronizer on ``reg_clk``, so at the ``func`` clock periods
 ``reg_ack`` can still rise on any of the first four ``reg_clk`` edges after
 ``rst_n`` falls. A snapshot still in
 progress when a core reset begins is not lost. The core takes it after the
diff --git a/model/fps_model.py b/model/fps_model.py
index c841abe..2e63d4d 100644
--- a/model/fps_model.py
+++ b/model/fps_model.py
@@ -403,7 +403,6 @@ class Scheduler:
         for name in ("d1", "d2", "d3", "d4"):
             for lane, op in enumerate(self.stages[name] or []):
                 cycle.d_counts[lane] += op is not None
-        self.counters["stall_cycles"] += int(self.stall)
         self.counters["window_full_cycles"] += int(not cycle.free_slots)
         return cycle
 
@@ -624,7 +623,9 @@ class Scheduler:
             candidate = self.groups[self.next_group]
             if not any(candidate):
                 self.next_group += 1
-            elif not self.stall:
+            elif self.stall:
+                self.counters["stall_cycles"] += 1
+            else:
                 arriving = candidate
                 for op in candidate:
                     if op is not None:
diff --git a/rtl/fps_dispatch.sv b/rtl/fps_dispatch.sv
index f8ebebe..aa50296 100644
--- a/rtl/fps_dispatch.sv
+++ b/rtl/fps_dispatch.sv
@@ -784,6 +784,8 @@ module fps_dispatch
     end
   end
 
-  assign stalled = ren_stall;
+  // A stall cycle counts only when rename offers an op in the same cycle at the pins, so that the counter
+  // measures the dispatch cycles that rename lost (ECO 1).
+  assign stalled = ren_stall & (|ren_valid);
 
 endmodule
diff --git a/tb/fps_tb.sv b/tb/fps_tb.sv
index 951aa72..6572fe1 100644
--- a/tb/fps_tb.sv
+++ b/tb/fps_tb.sv
@@ -348,6 +348,7 @@ module fps_tb;
   int knob_lanes = 4'hf;
   int knob_junk = 0;
   int knob_dst_set = 0;
+  int knob_stall_offer = 0;
 
   // Flushes waiting to act
   int flush_at [4];
@@ -375,6 +376,12 @@ module fps_tb;
   int expect_ops = 0;
   int div_issued = 0;
 
+  // Reference of the stall-cycle counter: cycles in which rename offered ops while ren_stall was high
+  int lost_cycles = 0;
+  int lost_cum [LOG_CYCLES];
+  int lost_from = NEVER;
+  bit stall_before = 1'b0;
+
   // Reset windows for checks
   bit track = 1'b0;
   bit xcheck_core = 1'b0;
@@ -482,6 +489,7 @@ module fps_tb;
     filed_total = 0;
     issued_total = 0;
     for (int p = 0; p < 4; p++) issued_port[p] = 0;
+    lost_cycles = 0;
   endfunction
 
   function automatic void plan_clear(int i);
@@ -1408,6 +1416,13 @@ module fps_tb;
 
   task automatic monitor();
     if (cyc > cycle_limit) fail($sformatf("watchdog: %0d cycles", cycle_limit));
+
+    // Count a stalled offer of the last cycle
+    // A directed test may change ren_valid after the stimulus, so the offer is read back at the next falling edge.
+    if (stall_before && ren_valid != 0 && cyc - 1 >= lost_from && reg_image[0][0]) lost_cycles++;
+    if (cyc >= 1 && cyc - 1 < LOG_CYCLES) lost_cum[cyc - 1] = lost_cycles;
+    stall_before = (ren_stall === 1'b1);
+
     if (xcheck_core) check_known();
     if (ren_stall === 1'b1 && track) stall_cycles++;
     if (cyc >= quiet_from && cyc <= quiet_to && (iss_valid != 0 || lsu_std_valid))
@@ -1470,6 +1485,12 @@ module fps_tb;
     do_flush((oldest_age + urand(span + 2) - 2) & 511);
   endfunction
 
+  // Offer ops in a cycle in which ren_stall is high, so that none transfers and none needs tracking
+  function automatic void offer_stalled(logic [3:0] lanes);
+    if (ren_stall !== 1'b1) fail("an offer meant for a stalled cycle found ren_stall low");
+    ren_valid = lanes;
+  endfunction
+
   // One line a cycle of port activity, for debugging a failing run
   function automatic void trace_cycle();
     string line = $sformatf("trace %0d stall %0d", cyc, ren_stall);
@@ -1494,6 +1515,7 @@ module fps_tb;
     ren_valid = '0;
     ren_uop = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
     if (!rst_n || !track) begin
+      if (knob_stall_offer > 0 && ren_stall === 1'b1 && chance(knob_stall_offer)) offer_stalled(4'(1 + urand(15)));
       if (cyc < LOG_CYCLES) acc_cum[cyc] = accepted_total;
       return;
     end
@@ -1707,17 +1729,52 @@ module fps_tb;
     for (int i = 0; i < 11; i++) value[i] = ticket_data(tickets[i]);
   endtask
 
+  function automatic void check_lost(logic [31:0] count, string what);
+    if (int'(count) != lost_cycles)
+      fail($sformatf("%s: stall-cycle counter 0x19 reads %0d, rename offered ops in %0d stalled cycles", what, count,
+                     lost_cycles));
+  endfunction
+
+  // Take a snapshot while rename offers nothing in a stalled cycle, and check the stall-cycle counter
+  // The snapshot edge is not known to the cycle, so an offer in a stalled cycle during the read makes it fail.
+  task automatic expect_lost_cycles(string what);
+    int ticket;
+    int counted;
+    idle(4);
+    counted = lost_cycles;
+    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
+    ticket = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
+    reg_wait_for(ticket);
+    if (lost_cycles != counted) fail($sformatf("%s: rename offered ops in a stalled cycle during the snapshot", what));
+    check_lost(ticket_data(ticket), what);
+    note($sformatf("%s: stall-cycle counter %0d as expected", what, lost_cycles));
+  endtask
+
+  // Check a stall-cycle count taken in traffic against the reference log
+  // The dispatch count of the same snapshot ends with the transfer of cycle c. A stall cycle reaches its counter
+  // one cycle before a transfer does, so the count ends at one of the cycles from c + 1 to the next transfer.
+  function automatic void check_lost_at(logic [31:0] count, int c, string what);
+    int next = c + 1;
+    if (c + 1 >= LOG_CYCLES) fail($sformatf("%s: the snapshot lies beyond the transfer log", what));
+    while (next + 1 < LOG_CYCLES && next < cyc - 1 && acc_cum[next] == acc_cum[c]) next++;
+    if (int'(count) < lost_cum[c + 1] || int'(count) > lost_cum[next])
+      fail($sformatf("%s: stall-cycle counter 0x19 reads %0d, rename offered ops in %0d to %0d stalled cycles by then",
+                     what, count, lost_cum[c + 1], lost_cum[next]));
+  endfunction
+
   // Common phases
 
   task automatic start_up(int reg_extra);
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     track = 1'b0;
+    lost_from = NEVER;
     clear_tracking();
     image_reset();
     cfg_apply();
     idle(20);
     rst_n = 1'b1;
+    lost_from = cyc + 2;
     stall_from = cyc + 1;
     stall_to = cyc + reg_extra + 2;
     idle(reg_extra);
@@ -1810,6 +1867,7 @@ module fps_tb;
     core_rst_hi_ns = 1.0e12;
     track = 1'b0;
     clear_tracking();
+    lost_from = NEVER;
     quiet_from = cyc + 4;
     quiet_to = NEVER;
     stall_from = cyc + 4;
@@ -1817,9 +1875,10 @@ module fps_tb;
   endtask
 
   // The synchronizer releases on the second clk edge and the core takes the waiting copy on the fifth,
-  // so ren_stall falls on the sixth.
+  // so ren_stall falls on the sixth. The counters still reset on the second edge and count from the cycle after it.
   task automatic core_reset_end();
     rst_n = 1'b1;
+    lost_from = cyc + 2;
     core_rst_hi_ns = $realtime / 1ns;
     quiet_to = cyc;
     stall_to = cyc + 5;
@@ -1835,6 +1894,8 @@ module fps_tb;
     logic [31:0] at_end [11];
     int tickets_before [6];
     int tickets_after [6];
+    int lost_before;
+    int lost_after;
     int aligned_lo;
     int aligned_hi;
     int window = 2400;
@@ -1856,6 +1917,7 @@ module fps_tb;
     // Snapshot at the start of the window
     void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
     for (int i = 0; i < 6; i++) tickets_before[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
+    lost_before = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
     win_lo = cyc + 1;
     win_hi = win_lo + window;
     $display("FIGURE workload_start_ns %0d", int'($realtime / 1ns));
@@ -1865,7 +1927,8 @@ module fps_tb;
     // Snapshot at the end, traffic still running
     void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
     for (int i = 0; i < 6; i++) tickets_after[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
-    reg_wait_for(tickets_after[5]);
+    lost_after = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
+    reg_wait_for(lost_after);
     drain(400);
     for (int i = 0; i < 6; i++) begin
       at_start[i] = ticket_data(tickets_before[i]);
@@ -1882,6 +1945,10 @@ module fps_tb;
     if (aligned_lo < 0 || aligned_hi <= aligned_lo)
       fail($sformatf("dispatch counter snapshots %0d and %0d match no cycle of the transfer log", at_start[0],
                      at_end[0]));
+    check_lost_at(ticket_data(lost_before), aligned_lo, "snapshot at the start of the window");
+    check_lost_at(ticket_data(lost_after), aligned_hi, "snapshot at the end of the window");
+    note($sformatf("stall-cycle counter %0d and %0d at the snapshots", ticket_data(lost_before),
+                   ticket_data(lost_after)));
     cycles = aligned_hi - aligned_lo;
     promote_rate = (int'(at_end[1] - at_start[1]) * 1000 + cycles / 2) / cycles;
     dispatch_rate = (win_accepts * 1000 + window / 2) / window;
@@ -2007,12 +2074,25 @@ module fps_tb;
     knob_misses_max = 2;
     knob_late = 20;
     knob_late_max = 10;
-    gen_mode = GEN_RANDOM;
     for (int k = 0; k < 4; k++) begin
+      gen_mode = GEN_RANDOM;
       idle(1000);
-      note($sformatf("%0d accepted, %0d issued, %0d cancels", accepted_total, issued_total, cancel_total));
+      note($sformatf("%0d accepted, %0d issued, %0d cancels, %0d stalled offers", accepted_total, issued_total,
+                     cancel_total, lost_cycles));
+
+      // Pause rename for a snapshot, with the traffic in flight
+      gen_mode = GEN_IDLE;
+      discard_group();
+      expect_lost_cycles($sformatf("random traffic, pause %0d", k + 1));
     end
     drain(2000);
+    begin
+      logic [31:0] counts [11];
+      read_counters(counts);
+      if (int'(counts[0]) != accepted_total)
+        fail($sformatf("dispatch counter %0d, %0d ops accepted", counts[0], accepted_total));
+      check_lost(counts[9], "random traffic, drained");
+    end
   endtask
 
   // Load cancels that meet consumers in P2, P3, the window, S and I, and a long consumer tree
@@ -2293,6 +2373,7 @@ module fps_tb;
     read_counters(counts);
     note($sformatf("counters: %0d stall cycles, %0d window-full cycles, %0d refiled", counts[9], counts[10],
                    counts[7]));
+    check_lost(counts[9], "lane 0 traffic");
     if (stall_cycles < 200) fail("the banks never filled");
     if (counts[10] == 0) fail("the window never filled");
     if (counts[7] == 0) fail("no op was refiled");
@@ -2308,6 +2389,7 @@ module fps_tb;
                      stall_cycles));
       if (stall_cycles < 100) fail($sformatf("the banks of lane %0d never filled", lane));
     end
+    expect_lost_cycles("traffic on each lane");
   endtask
 
   // Register map, snapshots and configuration through the register port
@@ -2371,6 +2453,7 @@ module fps_tb;
           fail($sformatf("counter 0x%02h moved from %0d to %0d with counting disabled", REG_COUNT_BASE + i,
                          counts[i], frozen[i]));
       if (frozen[8] != counts[8] + 1) fail($sformatf("flush counter %0d after one flush, was %0d", frozen[8], counts[8]));
+      check_lost(frozen[9], "counting disabled");
     end
     reg_write_wait(REG_CTRL, 32'h3);
     settle_config();
@@ -2400,6 +2483,7 @@ module fps_tb;
         if (int'(frozen[2 + p] - counts[2 + p]) != issued_port[p])
           fail($sformatf("issue counter of port %0d moved by %0d for %0d issues", p, frozen[2 + p] - counts[2 + p],
                          issued_port[p]));
+      check_lost(frozen[9], "counting again");
     end
     reg_expect(REG_CLASS_LAT1, reg_image[4], "write during a snapshot");
 
@@ -2424,6 +2508,7 @@ module fps_tb;
                        issued_port[p]));
     if (counts[6] != 0) fail($sformatf("%s: cancels counted without loads", what));
     if (int'(counts[8]) != flush_total) fail($sformatf("%s: flush counter %0d, %0d flushes", what, counts[8], flush_total));
+    check_lost(counts[9], what);
   endtask
 
   // Core reset alone, in traffic and in a register access
@@ -2433,6 +2518,9 @@ module fps_tb;
     int pending;
     int withheld;
     int first;
+
+    // Offer ops in half the cycles of the resets and the configuration waits
+    knob_stall_offer = 50;
     start_up(300);
     note("ren_stall stayed high while the register domain was held in reset");
 
@@ -2442,6 +2530,9 @@ module fps_tb;
     reg_image[4] = {3'b0, 5'd11, 3'b0, 5'd6, 3'b0, 5'd4, 3'b0, 5'd13};
     program_image();
     init_tags();
+    read_counters(counts);
+    check_counters(counts, "after the configuration wait");
+    note($sformatf("%0d stalled offers counted in the configuration wait", counts[9]));
     knob_rate = 80;
     knob_dep = 40;
     knob_add = 40;
@@ -2490,7 +2581,22 @@ module fps_tb;
       if (int'(counts[2 + p]) != issued_port[p])
         fail($sformatf("issue counter of port %0d reads %0d after the reset, %0d issued since", p, counts[2 + p],
                        issued_port[p]));
+    check_lost(counts[9], "after the reset");
     note("counters restarted from zero with the core");
+
+    // Offer ops in the first cycle after a core reset and in the last cycle of the configuration wait
+    // The core is still in reset in the first of these cycles, so only the second offer counts.
+    knob_stall_offer = 0;
+    gen_mode = GEN_IDLE;
+    core_reset_begin();
+    idle(40);
+    core_reset_end();
+    step();
+    offer_stalled(4'b0001);
+    idle(4);
+    offer_stalled(4'b1000);
+    expect_lost_cycles("offers in the first and last stalled cycles after a core reset");
+    if (lost_cycles != 1) fail($sformatf("the reference counted %0d of the two offers after the reset", lost_cycles));
   endtask
 
   // Register reset alone while the core runs
@@ -2714,6 +2820,77 @@ module fps_tb;
     end
     note("consumers of escaped ops waited in the NRB");
     note($sformatf("%0d ops picked in their predicted cycle in all", exact_ops));
+    run_stall_edges();
+  endtask
+
+  // Offer ops at the edges of a stall in which lane 0's bank pair is full
+  // The consumers of a load that wakes 240 cycles after it transfers hold their entries, so ren_stall stays high
+  // until the load wakes. That leaves room for two snapshots in the stall.
+  task automatic run_stall_edges();
+    logic [3:0] lanes [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110};
+    int late;
+    int start;
+    int rise;
+    int appear;
+    int fall;
+    int base;
+    int transferred = 0;
+    int last_accept = -1;
+    expect_lost_cycles("before the stall");
+    base = lost_cycles;
+
+    // Send the load, then its consumers on lane 0, one a cycle, until the stall rises
+    gen_mode = GEN_SCRIPT;
+    scr_count = 0;
+    scr_next = 0;
+    late = script_load(cyc + 1, 0, 240, 0, 0);
+    start = cyc;
+    while (ren_stall !== 1'b1) begin
+      int accepted = accepted_total;
+      if (scr_next == scr_count) void'(script_add(cyc + 1, 0, 0, urand(4), 0, late, SRC_NONE, SRC_NONE, 1'b0));
+      step();
+      if (accepted_total != accepted) begin
+        last_accept = cyc;
+        transferred++;
+      end
+      if (cyc - start > 200) fail("lane 0's bank pair never filled behind the late load");
+    end
+    rise = cyc;
+    note($sformatf("ren_stall rose in cycle %0d, with the load and %0d consumers transferred", rise, transferred - 1));
+    if (last_accept != rise - 1 || !grp_held || ren_valid != 4'b0001)
+      fail("the stall rose without an op transferred in the cycle before it and offered in its first cycle");
+
+    // Withdraw the op after the first stalled cycle, and offer nothing during the snapshot
+    discard_group();
+    expect_lost_cycles("an op offered only in the first stalled cycle, then a stall without offers");
+    if (lost_cycles != base + 1)
+      fail($sformatf("the reference counted %0d stalled offers instead of one", lost_cycles - base));
+
+    // Offer ops on each lane in turn in mid-stall, then withdraw them
+    foreach (lanes[i]) begin
+      step();
+      offer_stalled(lanes[i]);
+    end
+    expect_lost_cycles("ops that appear and are withdrawn in mid-stall");
+    if (lost_cycles != base + 6)
+      fail($sformatf("the reference counted %0d stalled offers instead of six", lost_cycles - base));
+
+    // Offer an op in mid-stall and hold it until the stall falls
+    void'(script_add(cyc + 1, 3, 1, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
+    step();
+    appear = cyc;
+    if (ren_stall !== 1'b1 || !grp_held || ren_valid != 4'b1000) fail("the stall ended before the last offer in it");
+    while (grp_held) begin
+      step();
+      if (cyc - appear > 600) fail("the stall never fell after the late load woke");
+    end
+    fall = cyc;
+    note($sformatf("ren_stall fell in cycle %0d, and the op offered since cycle %0d transferred in it", fall, appear));
+    expect_lost_cycles("an op held until the stall fell");
+    if (lost_cycles != base + 6 + fall - appear)
+      fail($sformatf("the reference counted %0d stalled offers of the held op instead of %0d", lost_cycles - base - 6,
+                     fall - appear));
+    drain(1000);
   endtask
 
   // Main
diff --git a/tests/test_model.py b/tests/test_model.py
index a32f8ff..9bb885e 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -264,6 +264,29 @@ def test_stall_allowance():
     assert all(item.issue is not None for item in result.filed())
 
 
+def stall_program():
+    program = Program().group(op("load", 20))
+    for index in range(1, 61):
+        program.group(op("fma", 100 + index % 20, (20,)))
+    return program
+
+
+def test_stall_cycles_count_offers_only():
+    # As in test_stall_allowance, ren_stall is high from 61. The load wakes in 303, the consumers of groups 1 and 2
+    # are picked in 304 and leave I in 305, so the pair has six free entries in 306 and ren_stall is low from 307.
+    # With nothing more to send, none of the 246 stalled cycles counts
+    idle = simulate(stall_program().groups, lsu={(0, 0): [(300, 0, False)]})
+    assert idle.occupancy["pair"][0] == 60
+    assert [idle.op(group, 0).pick for group in (1, 2, 3)] == [304, 304, 305]
+    assert idle.counters["stall_cycles"] == 0
+
+    # Bubbles in 61 to 63 offer nothing, and group 64 waits from 64 to 306 and transfers in 307
+    program = stall_program().bubbles(3).group(op("fma", 40)).group(op("add", 41))
+    busy = simulate(program.groups, lsu={(0, 0): [(300, 0, False)]})
+    assert (busy.op(64, 0).accept, busy.op(65, 0).accept) == (307, 308)
+    assert busy.counters["stall_cycles"] == 307 - 64
+
+
 def test_flush_drops_younger_ops():
     # flush_valid in 9 with age 1 acts in 10. Age 0 is on iss_ in 10. Age 2 is in I in 10,
     # age 3 in the window, age 4 in P3, age 5 in P2, age 6 in P1, age 7 in D4, age 8 in D3
