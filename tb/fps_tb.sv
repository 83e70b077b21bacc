// Scheduler top-level testbench

module fps_tb;
  import fps_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int WB_RING = 64;
  localparam int LSU_RING = 256;
  localparam int PLAN_RING = 1024;
  localparam int LOG_CYCLES = 32768;
  localparam int REG_QUEUE = 64;
  localparam int VECTOR_LINES = 16384;
  localparam int SCRIPT_SIZE = 512;
  localparam int CYCLE_LIMIT = 60000;

  // Tag states
  localparam int TAG_UNWRITTEN = 0;
  localparam int TAG_READY = 1;
  localparam int TAG_BUSY = 2;
  localparam int TAG_DEAD = 3;

  // Traffic modes
  localparam int GEN_IDLE = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_EXACT = 2;
  localparam int GEN_VECTOR = 3;
  localparam int GEN_SCRIPT = 4;
  localparam int GEN_WORKLOAD = 5;
  localparam int GEN_DIVIDE = 6;

  // Script source references
  localparam int SRC_NONE = -1;
  localparam int SRC_POOL = -2;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [1:0]   scan_phase;
  logic [3:0]   ren_valid = '0;
  logic [219:0] ren_uop = '0;
  logic         ren_stall;
  logic [3:0]   iss_valid;
  logic [191:0] iss_uop;
  logic [3:0]   wb_valid = '0;
  logic [27:0]  wb_tag = '0;
  logic [1:0]   lsu_wake_valid = '0;
  logic [13:0]  lsu_wake_tag = '0;
  logic [1:0]   lsu_cancel = '0;
  logic         lsu_std_valid;
  logic [6:0]   lsu_std_tag;
  logic [8:0]   lsu_std_age;
  logic         flush_valid = 1'b0;
  logic [8:0]   flush_age = '0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase),
    .ren_valid      (ren_valid),
    .ren_uop        (ren_uop),
    .ren_stall      (ren_stall),
    .iss_valid      (iss_valid),
    .iss_uop        (iss_uop),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .lsu_wake_valid (lsu_wake_valid),
    .lsu_wake_tag   (lsu_wake_tag),
    .lsu_cancel     (lsu_cancel),
    .lsu_std_valid  (lsu_std_valid),
    .lsu_std_tag    (lsu_std_tag),
    .lsu_std_age    (lsu_std_age),
    .flush_valid    (flush_valid),
    .flush_age      (flush_age),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // Run control
  string test_name;
  real   period_ns = 1.176;
  real   clk_half_ns = 0.588;
  bit    reg_clk_run = 1'b1;
  int    cyc = 0;
  int    cycle_limit = CYCLE_LIMIT;
  int    trace_from = NEVER;
  int    trace_to = -1;

  // Random numbers, the same in every simulator
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urand(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return urand(100) < percent;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Reporting
  function automatic void fail(string msg);
    $fflush();
    $error("cycle %0d: %s", cyc, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string msg);
    $display("[%0t] cycle %0d: %s", $realtime, cyc, msg);
    $fflush();
  endfunction

  // Configuration as the register domain holds it, and as the core uses it
  logic [31:0] reg_image [5];
  int cfg_load_hit;
  int cfg_div_lat [4];
  int cfg_class_lat [8];

  function automatic logic [31:0] reg_mask(int addr);
    case (addr)
      0: return 32'h0000_0003;
      1: return 32'h0000_3f1f;
      default: return 32'h1f1f_1f1f;
    endcase
  endfunction

  function automatic void image_reset();
    reg_image[0] = CTRL_RESET;
    reg_image[1] = LOAD_LAT_RESET;
    reg_image[2] = DIV_LAT_RESET;
    reg_image[3] = CLASS_LAT0_RESET;
    reg_image[4] = CLASS_LAT1_RESET;
  endfunction

  function automatic void cfg_apply();
    cfg_load_hit = int'(reg_image[1][4:0]);
    for (int i = 0; i < 4; i++) begin
      cfg_div_lat[i] = int'(reg_image[2][8*i +: 5]);
      cfg_class_lat[i] = int'(reg_image[3][8*i +: 5]);
      cfg_class_lat[i+4] = int'(reg_image[4][8*i +: 5]);
    end
  endfunction

  function automatic logic [31:0] random_latencies(int low, int high);
    logic [31:0] value = rand32();
    for (int i = 0; i < 4; i++) value[8*i +: 5] = 5'(low + urand(high - low + 1));
    return value;
  endfunction

  // Uop fields
  function automatic int uop_class(logic [54:0] u);
    return int'(u[45:43]);
  endfunction

  function automatic int uop_dst(logic [54:0] u);
    return int'(u[34:28]);
  endfunction

  function automatic int uop_src(logic [54:0] u, int j);
    return int'(u[21 - 7*j +: 7]);
  endfunction

  function automatic bit uop_src_valid(logic [54:0] u, int j);
    return u[4 + j];
  endfunction

  function automatic bit writes_dest(logic [54:0] u);
    return u[3] && uop_class(u) != int'(CLASS_STD);
  endfunction

  function automatic bit uses_writeback(logic [54:0] u);
    int cls = uop_class(u);
    return cls != int'(CLASS_STD) && cls != int'(CLASS_LOAD);
  endfunction

  function automatic int latency_of(logic [54:0] u);
    if (uop_class(u) == int'(CLASS_DIV)) return cfg_div_lat[u[39:38]];
    return cfg_class_lat[u[2:0]];
  endfunction

  // Issue port of a class: 0 for FMA (port 0 or 1), 2, 3, 4 for store data, -1 for loads
  function automatic int port_of_class(int cls);
    case (cls)
      0: return 0;
      2: return 3;
      3: return 4;
      4: return -1;
      default: return 2;
    endcase
  endfunction

  function automatic bit younger(int a, int b);
    int d = (a - b) & 511;
    return d >= 1 && d <= 255;
  endfunction

  // Ops in flight, by age
  bit          op_live [512];
  logic [54:0] op_uop [512];
  int          op_accept [512];
  int          op_stamp [512];
  int          op_plan [512];
  int          op_expect [512];
  int          op_gen [512][3];
  int          op_dst_gen [512];
  int          op_due_by [512];
  int          live_ops = 0;

  // Loads until their last wakeup is confirmed
  bit          load_live [512];
  int          load_seq [512];
  int          live_loads = 0;

  // Registers: state, version, announced cycle per version, readers
  int tag_state [128];
  int tag_gen [128];
  int tag_ready [128][4];
  int tag_readers [128];
  int tag_pending [128];
  int tag_pred [128];
  int tag_plan [128];
  int tag_depth [128];

  // Ring of recent destinations
  int recent_dst [32];
  int recent_head = 0;
  int prev_group_dst [4];
  int recent_div [8];
  int recent_div_head = 0;

  // Writeback calendar of the execution model
  bit wb_slot_valid [WB_RING][4];
  bit wb_slot_dvalid [WB_RING][4];
  int wb_slot_tag [WB_RING][4];
  int wb_slot_gen [WB_RING][4];
  int wb_slot_age [WB_RING][4];
  int wb_pending = 0;
  int div_busy_until = 0;
  int div_busy_age = 0;

  // LSU schedule: one wakeup per pipe and cycle, with its cancel two cycles later
  bit lsu_ev_valid [LSU_RING][2];
  bit lsu_ev_cancel [LSU_RING][2];
  int lsu_ev_tag [LSU_RING][2];
  int lsu_ev_gen [LSU_RING][2];
  int lsu_ev_age [LSU_RING][2];
  int lsu_ev_seq [LSU_RING][2];
  int lsu_pending = 0;

  // Prediction model of dispatch
  int div_free = 0;

  // Planner of contention-free traffic, by cycle
  int plan_due_count [PLAN_RING];
  int plan_due_lanes [PLAN_RING];
  bit plan_fma_pick [PLAN_RING];
  bit plan_fma_wb [PLAN_RING];
  bit plan_add_pick [PLAN_RING];
  bit plan_add_wb [PLAN_RING];
  bit plan_p3_pick [PLAN_RING];
  bit plan_p3_wb [PLAN_RING];

  // Rename side
  int next_age = 0;
  int oldest_age = 0;
  int seq_count = 0;
  int gen_mode = GEN_IDLE;
  bit grp_held = 1'b0;
  bit [3:0] grp_valid;
  logic [54:0] grp_uop [4];
  int grp_wake [4];
  int grp_misses [4];
  int grp_gap [4];
  bit grp_exact [4];
  int grp_stamp [4];
  int grp_plan [4];
  int grp_expect [4];
  int grp_script [4];
  int grp_gen [4][3];
  bit grp_predicted;
  bit grp_building = 1'b0;
  int grp_first_age = 0;

  // Traffic knobs
  int knob_rate = 80;
  int knob_bubble = 0;
  int knob_fma = 35;
  int knob_add = 25;
  int knob_div = 5;
  int knob_std = 15;
  int knob_load = 20;
  int knob_dep = 40;
  int knob_prev_dep = 0;
  int knob_depth = 3;
  int knob_miss = 20;
  int knob_misses_max = 1;
  int knob_late = 10;
  int knob_late_max = 8;
  int knob_gap_max = 20;
  int knob_lclass_mask = 8'hff;
  int knob_div_fmt_mask = 4'hf;
  int knob_pool_lo = 0;
  int knob_pool_hi = 127;
  int knob_dst_lo = 0;
  int knob_dst_hi = 127;
  int knob_flush = 0;
  int knob_div_ahead = 24;
  int knob_lanes = 4'hf;
  int knob_junk = 0;
  int knob_dst_set = 0;

  // Flushes waiting to act
  int flush_at [4];
  int flush_what [4];
  int flush_count = 0;
  int flush_total = 0;

  // Statistics
  int accepted_total = 0;
  int filed_total = 0;
  int issued_port [4];
  int issued_total = 0;
  int cancel_total = 0;
  int stall_cycles = 0;
  int acc_cum [LOG_CYCLES];
  int win_lo = NEVER;
  int win_hi = NEVER;
  int win_accepts = 0;
  int win_issues = 0;
  int win_issues_p012 = 0;
  int win_accepts_p012 = 0;
  int lat_max = -1;
  int lat_ops = 0;
  int exact_ops = 0;
  int expect_ops = 0;
  int div_issued = 0;

  // Reset windows for checks
  bit track = 1'b0;
  bit xcheck_core = 1'b0;
  int quiet_from = NEVER;
  int quiet_to = NEVER;
  int stall_from = NEVER;
  int stall_to = NEVER;
  real core_rst_lo_ns = 1.0e12;
  real core_rst_hi_ns = 1.0e12;
  real reg_rst_lo_ns = 1.0e12;
  real reg_rst_hi_ns = 1.0e12;
  bit  xcheck_reg = 1'b0;

  // Vector files of the reference model
  bit [63:0] vec_ops [VECTOR_LINES];
  bit [63:0] vec_expect [VECTOR_LINES];
  int vec_groups = 0;
  int vec_next = 0;
  int vec_expect_count = 0;
  int vec_expect_next = 0;

  // Script of directed ops
  int scr_count = 0;
  int scr_next = 0;
  int scr_cycle [SCRIPT_SIZE];
  int scr_lane [SCRIPT_SIZE];
  int scr_cls [SCRIPT_SIZE];
  int scr_fmt [SCRIPT_SIZE];
  int scr_lclass [SCRIPT_SIZE];
  int scr_src [SCRIPT_SIZE][3];
  int scr_wake [SCRIPT_SIZE];
  int scr_misses [SCRIPT_SIZE];
  int scr_gap [SCRIPT_SIZE];
  bit scr_exact [SCRIPT_SIZE];
  int scr_dst [SCRIPT_SIZE];
  int scr_slack [SCRIPT_SIZE];

  // Clear every table
  function automatic void clear_tracking();
    for (int i = 0; i < 512; i++) begin
      op_live[i] = 1'b0;
      load_live[i] = 1'b0;
      op_uop[i] = '0;
      op_accept[i] = 0;
      op_stamp[i] = -1;
      op_plan[i] = -1;
      op_expect[i] = -1;
      load_seq[i] = -1;
      for (int j = 0; j < 3; j++) op_gen[i][j] = 0;
      op_dst_gen[i] = 0;
      op_due_by[i] = NEVER;
    end
    for (int t = 0; t < 128; t++) begin
      tag_state[t] = TAG_UNWRITTEN;
      tag_gen[t] = 0;
      for (int g = 0; g < 4; g++) tag_ready[t][g] = NEVER;
      tag_readers[t] = 0;
      tag_pending[t] = 0;
      tag_pred[t] = -1;
      tag_plan[t] = NEVER;
      tag_depth[t] = 0;
    end
    for (int i = 0; i < WB_RING; i++) begin
      for (int p = 0; p < 4; p++) begin
        wb_slot_valid[i][p] = 1'b0;
        wb_slot_dvalid[i][p] = 1'b0;
        wb_slot_tag[i][p] = 0;
        wb_slot_gen[i][p] = 0;
        wb_slot_age[i][p] = 0;
      end
    end
    for (int i = 0; i < LSU_RING; i++) begin
      for (int p = 0; p < 2; p++) begin
        lsu_ev_valid[i][p] = 1'b0;
        lsu_ev_cancel[i][p] = 1'b0;
        lsu_ev_tag[i][p] = 0;
        lsu_ev_gen[i][p] = 0;
        lsu_ev_age[i][p] = 0;
        lsu_ev_seq[i][p] = 0;
      end
    end
    for (int i = 0; i < PLAN_RING; i++) plan_clear(i);
    for (int i = 0; i < 32; i++) recent_dst[i] = -1;
    for (int i = 0; i < 8; i++) recent_div[i] = -1;
    for (int i = 0; i < 4; i++) begin
      prev_group_dst[i] = -1;
      flush_at[i] = NEVER;
      flush_what[i] = 0;
    end
    live_ops = 0;
    live_loads = 0;
    wb_pending = 0;
    lsu_pending = 0;
    div_busy_until = 0;
    div_free = 0;
    next_age = 0;
    oldest_age = 0;
    flush_count = 0;
    grp_held = 1'b0;
    accepted_total = 0;
    filed_total = 0;
    issued_total = 0;
    for (int p = 0; p < 4; p++) issued_port[p] = 0;
  endfunction

  function automatic void plan_clear(int i);
    plan_due_count[i] = 0;
    plan_due_lanes[i] = 0;
    plan_fma_pick[i] = 1'b0;
    plan_fma_wb[i] = 1'b0;
    plan_add_pick[i] = 1'b0;
    plan_add_wb[i] = 1'b0;
    plan_p3_pick[i] = 1'b0;
    plan_p3_wb[i] = 1'b0;
  endfunction

  // Every register ready since reset, as the reference model assumes
  function automatic void assume_ready_at_reset();
    for (int t = 0; t < 128; t++) begin
      tag_state[t] = TAG_READY;
      tag_ready[t][tag_gen[t] % 4] = 0;
      tag_plan[t] = 0;
    end
  endfunction

  // Renamer

  // The group being built or held is not in flight yet, so the scan stops at its first age
  function automatic void update_oldest();
    int limit = (grp_held || grp_building) ? grp_first_age : next_age;
    while (oldest_age != limit && !op_live[oldest_age] && !load_live[oldest_age])
      oldest_age = (oldest_age + 1) & 511;
  endfunction

  function automatic int age_span();
    update_oldest();
    return (next_age - oldest_age) & 511;
  endfunction

  function automatic bit dest_free(int t);
    return (tag_state[t] == TAG_UNWRITTEN || tag_state[t] == TAG_READY)
        && tag_readers[t] == 0 && tag_pending[t] == 0;
  endfunction

  function automatic int alloc_dest();
    int span = knob_dst_hi - knob_dst_lo + 1;
    int start;
    for (int k = 0; k < 8; k++) begin
      int t = knob_dst_lo + urand(span);
      if (dest_free(t) && (t & knob_dst_set) == knob_dst_set) return t;
    end
    start = urand(span);
    for (int k = 0; k < span; k++) begin
      int t = knob_dst_lo + (start + k) % span;
      if (dest_free(t) && (t & knob_dst_set) == knob_dst_set) return t;
    end
    return -1;
  endfunction

  // Pick a tag that a live producer writes
  function automatic int junk_tag(int lane);
    int pick = urand(3);
    if (pick == 0 && lane > 0 && grp_valid[lane - 1] && writes_dest(grp_uop[lane - 1]))
      return uop_dst(grp_uop[lane - 1]);
    if (pick == 1 && prev_group_dst[urand(4)] >= 0) return prev_group_dst[urand(4)];
    if (recent_dst[urand(32)] >= 0) return recent_dst[urand(32)];
    return urand(128);
  endfunction

  function automatic int pick_pool_source();
    int span = knob_pool_hi - knob_pool_lo + 1;
    int start;
    for (int k = 0; k < 8; k++) begin
      int t = knob_pool_lo + urand(span);
      if (tag_state[t] == TAG_READY) return t;
    end
    start = urand(span);
    for (int k = 0; k < span; k++) begin
      int t = knob_pool_lo + (start + k) % span;
      if (tag_state[t] == TAG_READY) return t;
    end
    return -1;
  endfunction

  // A producer still in flight, shallow enough to keep chains short
  function automatic int pick_dep_source(bit need_plan);
    for (int k = 0; k < 6; k++) begin
      int t = recent_dst[urand(32)];
      if (t < 0) continue;
      if (tag_state[t] != TAG_BUSY) continue;
      if (tag_depth[t] >= knob_depth) continue;
      if (need_plan && tag_plan[t] == NEVER) continue;
      return t;
    end
    return -1;
  endfunction

  function automatic void take_source(int t);
    tag_readers[t]++;
  endfunction

  function automatic void drop_source(int t);
    if (tag_readers[t] > 0) tag_readers[t]--;
  endfunction

  function automatic void take_dest(int t, int depth);
    tag_gen[t]++;
    tag_ready[t][tag_gen[t] % 4] = NEVER;
    tag_state[t] = TAG_BUSY;
    tag_plan[t] = NEVER;
    tag_depth[t] = depth;
    recent_dst[recent_head] = t;
    recent_head = (recent_head + 1) % 32;
  endfunction

  // Build one lane of the held group from a class and source policy
  function automatic bit build_lane(int lane, int cls, int fmt, int lclass, bit [2:0] want,
                                    int dep_percent, bit need_plan, int forced_src0);
    int src [3];
    bit [2:0] sv = '0;
    int dst = urand(128);
    bit dv = 1'b0;
    int depth = 0;
    logic [5:0] op;
    logic [54:0] u;
    if (age_span() >= 250) return 1'b0;
    for (int j = 0; j < 3; j++) begin
      src[j] = urand(128);
      if (!want[j]) continue;
      begin
        int t = -1;
        if (j == 0 && forced_src0 >= 0) t = forced_src0;
        if (t < 0 && knob_prev_dep > 0 && chance(knob_prev_dep)) begin
          int pick = prev_group_dst[urand(4)];
          if (pick >= 0 && tag_state[pick] == TAG_BUSY && (!need_plan || tag_plan[pick] != NEVER)
              && tag_depth[pick] < knob_depth)
            t = pick;
        end
        if (t < 0 && chance(dep_percent)) t = pick_dep_source(need_plan);
        if (t < 0) t = pick_pool_source();
        if (t >= 0) begin
          src[j] = t;
          sv[j] = 1'b1;
          if (tag_state[t] == TAG_BUSY) depth = max2(depth, tag_depth[t] + 1);
        end
      end
    end
    if (cls == int'(CLASS_STD) && !sv[0]) return 1'b0;

    // Fill ignored source fields with live tags
    if (knob_junk > 0) begin
      for (int j = 0; j < 3; j++)
        if (!sv[j] && chance(knob_junk)) src[j] = junk_tag(lane);
      if (cls == int'(CLASS_LOAD) && chance(knob_junk)) begin
        sv = 3'(1 + urand(7));
        for (int j = 0; j < 3; j++) if (sv[j]) src[j] = junk_tag(lane);
      end
    end

    // Take the sources first, so the destination is never one of them
    for (int j = 0; j < 3; j++) begin
      grp_gen[lane][j] = 0;
      if (sv[j] && cls != int'(CLASS_LOAD)) begin
        take_source(src[j]);
        grp_gen[lane][j] = tag_gen[src[j]];
      end
    end
    if (cls != int'(CLASS_STD)) begin
      dst = alloc_dest();
      if (dst < 0) begin
        for (int j = 0; j < 3; j++) if (sv[j]) drop_source(src[j]);
        return 1'b0;
      end
      dv = 1'b1;
    end
    if (dv) take_dest(dst, depth);
    op = {3'(cls), 3'(urand(8))};
    u = {9'(next_age), op, 2'(fmt), 3'(urand(8)), 7'(dst), 7'(src[0]), 7'(src[1]), 7'(src[2]),
         sv[2], sv[1], sv[0], dv, 3'(lclass)};
    next_age = (next_age + 1) & 511;
    grp_valid[lane] = 1'b1;
    grp_uop[lane] = u;
    grp_wake[lane] = 0;
    grp_misses[lane] = 0;
    grp_gap[lane] = 0;
    grp_exact[lane] = 1'b0;
    grp_stamp[lane] = -1;
    grp_plan[lane] = -1;
    grp_expect[lane] = -1;
    grp_script[lane] = -1;
    return 1'b1;
  endfunction

  // Give back what a group that never transferred had taken
  function automatic void discard_group();
    if (!grp_held) return;
    for (int l = 0; l < 4; l++) begin
      if (!grp_valid[l]) continue;
      if (uop_class(grp_uop[l]) != int'(CLASS_LOAD))
        for (int j = 0; j < 3; j++)
          if (uop_src_valid(grp_uop[l], j)) drop_source(uop_src(grp_uop[l], j));
      if (writes_dest(grp_uop[l]) || uop_class(grp_uop[l]) == int'(CLASS_LOAD))
        tag_state[uop_dst(grp_uop[l])] = TAG_UNWRITTEN;
    end
    grp_held = 1'b0;
    grp_building = 1'b0;
    grp_valid = '0;
  endfunction

  function automatic void group_start();
    grp_building = 1'b1;
    grp_first_age = next_age;
    grp_valid = '0;
    grp_predicted = 1'b0;
    for (int l = 0; l < 4; l++) begin
      grp_uop[l] = {rand32(), rand32()};
      grp_script[l] = -1;
      grp_exact[l] = 1'b0;
      grp_expect[l] = -1;
    end
  endfunction

  function automatic int random_class();
    int total = knob_fma + knob_add + knob_div + knob_std + knob_load;
    int r = urand(total);
    if (r < knob_fma) return 0;
    r -= knob_fma;
    if (r < knob_add) return (chance(75)) ? 1 : 5 + urand(3);
    r -= knob_add;
    if (r < knob_div) return 2;
    r -= knob_div;
    if (r < knob_std) return 3;
    return 4;
  endfunction

  function automatic int random_lclass();
    for (int k = 0; k < 16; k++) begin
      int c = urand(8);
      if (knob_lclass_mask[c]) return c;
    end
    return 0;
  endfunction

  function automatic int random_div_fmt();
    for (int k = 0; k < 16; k++) begin
      int f = urand(4);
      if (knob_div_fmt_mask[f]) return f;
    end
    return 0;
  endfunction

  function automatic bit [2:0] sources_of(int cls);
    case (cls)
      0: return chance(70) ? 3'b111 : 3'(1 + urand(7));
      3: return 3'b001;
      4: return 3'b000;
      default: return chance(60) ? 3'b011 : 3'(1 + urand(7));
    endcase
  endfunction

  function automatic void set_load_plan(int lane);
    grp_wake[lane] = 2 + cfg_load_hit + (chance(knob_late) ? urand(knob_late_max + 1) : 0);
    grp_misses[lane] = chance(knob_miss) ? 1 + urand(knob_misses_max) : 0;
    grp_gap[lane] = 1 + urand(knob_gap_max);
  endfunction

  // Random traffic
  function automatic void build_random();
    group_start();
    if (chance(knob_bubble)) return;
    for (int l = 0; l < 4; l++) begin
      int cls;
      if (!knob_lanes[l] || !chance(knob_rate)) continue;
      cls = random_class();
      if (build_lane(l, cls, (cls == 2) ? random_div_fmt() : urand(4), random_lclass(),
                     sources_of(cls), knob_dep, 1'b0, -1)) begin
        if (cls == int'(CLASS_LOAD)) set_load_plan(l);
      end
    end
    for (int l = 0; l < 4; l++)
      if (grp_valid[l] && writes_dest(grp_uop[l])) prev_group_dst[l] = uop_dst(grp_uop[l]);
    grp_held = (grp_valid != 0);
  endfunction

  // Sustained full rate: two FMA, one add and one store data, sources long ready
  function automatic void build_workload();
    int kinds [4] = '{0, 0, 1, 3};
    group_start();
    for (int i = 3; i > 0; i--) begin
      int j = urand(i + 1);
      int keep = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = keep;
    end
    for (int l = 0; l < 4; l++) begin
      int cls = kinds[l];
      void'(build_lane(l, cls, urand(4), (cls == 0) ? 0 : 1, sources_of(cls), 0, 1'b0, -1));
    end
    grp_held = (grp_valid != 0);
  endfunction

  // Divides as fast as the divider takes them, other ports at full rate
  function automatic void build_divide();
    int kinds [4] = '{0, 0, 1, 3};
    group_start();

    // Keep port 3 below full load, so divides and stores never queue up behind each other
    if (div_free < cyc + 3 + knob_div_ahead) kinds[3] = 2;
    else if (chance(50)) kinds[3] = -1;
    for (int l = 0; l < 4; l++) begin
      int cls = kinds[l];
      int forced = -1;
      if (cls < 0 || (l < 3 && !chance(95))) continue;

      // Consumers of the quotients store them, so ports 0 to 2 see a steady stream
      if (cls == 3 && chance(60)) begin
        int t = recent_div[urand(8)];
        if (t >= 0 && tag_state[t] == TAG_BUSY) forced = t;
      end
      if (build_lane(l, cls, urand(4), (cls == 0) ? 0 : 1, sources_of(cls), 0, 1'b0, forced)) begin
        if (cls == 2) begin
          recent_div[recent_div_head] = uop_dst(grp_uop[l]);
          recent_div_head = (recent_div_head + 1) % 8;
        end
      end
    end
    grp_held = (grp_valid != 0);
  endfunction

  // Prediction of dispatch (D2, D3) without side effects
  function automatic int predict_peek(logic [54:0] u, int now3);
    int issue = now3 + ISSUE_LEAD;
    for (int j = 0; j < 3; j++)
      if (uop_src_valid(u, j)) issue = max2(issue, tag_pred[uop_src(u, j)]);
    if (uop_class(u) == int'(CLASS_DIV)) issue = max2(issue, div_free);
    return min2(issue, now3 + MAX_AHEAD);
  endfunction

  function automatic int predict_commit(logic [54:0] u, int now3);
    int cls = uop_class(u);
    int issue;
    if (cls == int'(CLASS_LOAD)) begin
      tag_pred[uop_dst(u)] = min2(now3 + cfg_load_hit, now3 + MAX_AHEAD);
      return -1;
    end
    issue = predict_peek(u, now3);
    if (writes_dest(u)) tag_pred[uop_dst(u)] = min2(issue + latency_of(u), now3 + MAX_AHEAD);
    if (cls == int'(CLASS_DIV)) div_free = min2(issue + latency_of(u), now3 + MAX_AHEAD);
    return issue;
  endfunction

  // A pipe free for a wakeup in a cycle
  function automatic int lsu_free_pipe(int c);
    int first = urand(2);
    for (int k = 0; k < 2; k++) begin
      int p = (first + k) % 2;
      if (!lsu_ev_valid[c % LSU_RING][p]) return p;
    end
    return -1;
  endfunction

  // Contention-free traffic whose every pick is known in advance
  function automatic void build_exact();
    int a = cyc;
    int now3 = a + 3;
    group_start();
    grp_predicted = 1'b1;
    for (int l = 0; l < 4; l++) begin
      int cls;
      int fmt;
      int lclass;
      int stamp;
      int plan;
      int lat;
      int due;
      bit ok;
      logic [54:0] u;
      if (!chance(knob_rate)) continue;
      cls = random_class();
      fmt = (cls == 2) ? random_div_fmt() : urand(4);
      lclass = random_lclass();
      if (!build_lane(l, cls, fmt, lclass, sources_of(cls), knob_dep, 1'b1, -1)) continue;
      u = grp_uop[l];
      ok = 1'b1;
      if (cls == int'(CLASS_LOAD)) begin
        int wake = 2 + cfg_load_hit + (chance(knob_late) ? urand(knob_late_max + 1) : 0);
        if (wake < 5 || lsu_free_pipe(a + wake) < 0) ok = 1'b0;
        if (ok) begin
          grp_wake[l] = wake;
          void'(predict_commit(u, now3));
          tag_plan[uop_dst(u)] = a + wake + 1;
        end
      end else begin
        stamp = predict_peek(u, now3);
        plan = stamp;
        for (int j = 0; j < 3; j++)
          if (uop_src_valid(u, j)) begin
            int t = uop_src(u, j);
            int ready = (tag_state[t] == TAG_READY) ? tag_ready[t][tag_gen[t] % 4] : tag_plan[t];
            plan = max2(plan, ready);
          end
        lat = uses_writeback(u) ? latency_of(u) : 0;
        due = stamp - PROMOTE_LEAD;
        if (plan >= NEVER || stamp + lat > now3 + MAX_AHEAD || plan > stamp + 40) ok = 1'b0;
        if (ok && (plan_due_count[due % PLAN_RING] >= 4 || plan_due_lanes[due % PLAN_RING][l])) ok = 1'b0;
        if (ok) begin
          case (port_of_class(cls))
            0: if (plan_fma_pick[plan % PLAN_RING] || plan_fma_wb[(plan + lat) % PLAN_RING]) ok = 1'b0;
            2: if (plan_add_pick[plan % PLAN_RING] || plan_add_wb[(plan + lat) % PLAN_RING]) ok = 1'b0;
            3: if (plan != stamp || plan_p3_pick[plan % PLAN_RING] || plan_p3_wb[(plan + lat) % PLAN_RING]) ok = 1'b0;
            default: if (plan_p3_pick[plan % PLAN_RING]) ok = 1'b0;
          endcase
        end
        if (ok) begin
          plan_due_count[due % PLAN_RING]++;
          plan_due_lanes[due % PLAN_RING][l] = 1'b1;
          case (port_of_class(cls))
            0: begin plan_fma_pick[plan % PLAN_RING] = 1'b1; plan_fma_wb[(plan + lat) % PLAN_RING] = 1'b1; end
            2: begin plan_add_pick[plan % PLAN_RING] = 1'b1; plan_add_wb[(plan + lat) % PLAN_RING] = 1'b1; end
            3: begin plan_p3_pick[plan % PLAN_RING] = 1'b1; plan_p3_wb[(plan + lat) % PLAN_RING] = 1'b1; end
            default: plan_p3_pick[plan % PLAN_RING] = 1'b1;
          endcase
          void'(predict_commit(u, now3));
          grp_exact[l] = 1'b1;
          grp_stamp[l] = stamp;
          grp_plan[l] = plan;
          if (writes_dest(u)) tag_plan[uop_dst(u)] = plan + lat;
        end
      end
      if (!ok) begin
        // Undo the lane: it would contend, so it is not offered
        if (cls != int'(CLASS_LOAD))
          for (int j = 0; j < 3; j++) if (uop_src_valid(u, j)) drop_source(uop_src(u, j));
        if (uop_class(u) != int'(CLASS_STD)) tag_state[uop_dst(u)] = TAG_UNWRITTEN;
        next_age = uop_age_of(u);
        grp_valid[l] = 1'b0;
      end
    end
    for (int l = 0; l < 4; l++)
      if (grp_valid[l] && writes_dest(grp_uop[l])) prev_group_dst[l] = uop_dst(grp_uop[l]);
    grp_held = (grp_valid != 0);
  endfunction

  function automatic int uop_age_of(logic [54:0] u);
    return int'(u[54:46]);
  endfunction

  // Groups of the reference model, one a cycle
  function automatic void build_vector();
    group_start();
    if (vec_next >= vec_groups) return;
    for (int l = 0; l < 4; l++) begin
      bit [63:0] line = vec_ops[4 * vec_next + l];
      logic [54:0] u = line[54:0];
      if (!line[55]) continue;
      if (grp_valid == 0) grp_first_age = uop_age_of(u);
      next_age = (uop_age_of(u) + 1) & 511;
      grp_valid[l] = 1'b1;
      grp_uop[l] = u;
      grp_wake[l] = 2 + cfg_load_hit;
      grp_misses[l] = 0;
      grp_gap[l] = 0;
      for (int j = 0; j < 3; j++) begin
        grp_gen[l][j] = tag_gen[uop_src(u, j)];
        if (uop_src_valid(u, j) && uop_class(u) != int'(CLASS_LOAD)) take_source(uop_src(u, j));
      end
      if (writes_dest(u) || uop_class(u) == int'(CLASS_LOAD)) take_dest(uop_dst(u), 0);
      if (uop_class(u) != int'(CLASS_LOAD)) begin
        if (vec_expect_next >= vec_expect_count) fail("predict_expect.hex has fewer lines than filed ops");
        grp_expect[l] = int'(vec_expect[vec_expect_next][15:0]);
        vec_expect_next++;
      end
    end
    vec_next++;
    grp_held = (grp_valid != 0);
  endfunction

  // Scripted ops whose cycle has come
  function automatic void build_script();
    int used = 0;
    group_start();
    while (scr_next < scr_count && scr_cycle[scr_next] <= cyc && used < 4) begin
      int k = scr_next;
      int lane = (scr_lane[k] >= 0) ? scr_lane[k] : used;
      if (lane < used || lane > 3) break;
      if (!script_lane(lane, k)) fail($sformatf("script op %0d could not be built", k));
      used = lane + 1;
      scr_next++;
    end
    grp_held = (grp_valid != 0);
  endfunction

  function automatic bit script_lane(int lane, int k);
    int src [3];
    bit [2:0] sv = '0;
    int dst = urand(128);
    bit dv = 1'b0;
    int cls = scr_cls[k];
    logic [54:0] u;
    for (int j = 0; j < 3; j++) begin
      src[j] = urand(128);
      if (scr_src[k][j] >= 0) begin
        src[j] = scr_dst[scr_src[k][j]];
        sv[j] = 1'b1;
      end else if (scr_src[k][j] == SRC_POOL) begin
        int t = pick_pool_source();
        if (t < 0) return 1'b0;
        src[j] = t;
        sv[j] = 1'b1;
      end
    end
    for (int j = 0; j < 3; j++) begin
      grp_gen[lane][j] = tag_gen[src[j]];
      if (sv[j]) take_source(src[j]);
    end
    if (cls != int'(CLASS_STD)) begin
      dst = alloc_dest();
      if (dst < 0) begin
        for (int j = 0; j < 3; j++) if (sv[j]) drop_source(src[j]);
        return 1'b0;
      end
      dv = 1'b1;
    end
    if (dv) take_dest(dst, 1);
    u = {9'(next_age), 3'(cls), 3'(urand(8)), 2'(scr_fmt[k]), 3'(urand(8)), 7'(dst), 7'(src[0]),
         7'(src[1]), 7'(src[2]), sv[2], sv[1], sv[0], dv, 3'(scr_lclass[k])};
    scr_dst[k] = dst;
    next_age = (next_age + 1) & 511;
    grp_valid[lane] = 1'b1;
    grp_uop[lane] = u;
    grp_wake[lane] = scr_wake[k];
    grp_misses[lane] = scr_misses[k];
    grp_gap[lane] = scr_gap[k];
    grp_exact[lane] = scr_exact[k];
    grp_script[lane] = k;
    return 1'b1;
  endfunction

  function automatic int script_add(int at, int lane, int cls, int fmt, int lclass,
                                    int s0, int s1, int s2, bit exact);
    int k = scr_count;
    if (k >= SCRIPT_SIZE) fail("script full");
    scr_cycle[k] = at;
    scr_lane[k] = lane;
    scr_cls[k] = cls;
    scr_fmt[k] = fmt;
    scr_lclass[k] = lclass;
    scr_src[k][0] = s0;
    scr_src[k][1] = s1;
    scr_src[k][2] = s2;
    scr_wake[k] = 2 + cfg_load_hit;
    scr_misses[k] = 0;
    scr_gap[k] = 0;
    scr_exact[k] = exact;
    scr_dst[k] = -1;
    scr_slack[k] = -1;
    scr_count++;
    return k;
  endfunction

  task automatic run_script();
    int start = cyc;
    gen_mode = GEN_SCRIPT;
    while (scr_next < scr_count) begin
      step();
      if (cyc - start > 2000) fail($sformatf("script op %0d was never offered", scr_next));
    end
  endtask

  function automatic int script_load(int at, int lane, int wake, int misses, int gap);
    int k = script_add(at, lane, 4, 0, 0, SRC_NONE, SRC_NONE, SRC_NONE, 1'b0);
    scr_wake[k] = wake;
    scr_misses[k] = misses;
    scr_gap[k] = gap;
    return k;
  endfunction

  // Record a group that transferred in cycle a
  function automatic void accept_group(int a);
    int now3 = a + 3;
    update_oldest();
    for (int l = 0; l < 4; l++) begin
      logic [54:0] u;
      int age;
      int cls;
      int stamp;
      if (!grp_valid[l]) continue;
      u = grp_uop[l];
      age = uop_age_of(u);
      cls = uop_class(u);
      seq_count++;
      accepted_total++;
      if (win_lo <= a && a < win_hi) begin
        win_accepts++;
        if (cls != int'(CLASS_DIV) && cls != int'(CLASS_STD) && cls != int'(CLASS_LOAD)) win_accepts_p012++;
      end
      stamp = grp_predicted ? grp_stamp[l] : predict_commit(u, now3);
      if (cls == int'(CLASS_LOAD)) begin
        if (load_live[age]) fail($sformatf("renamer reused age %0d of a load in flight", age));
        load_live[age] = 1'b1;
        if (((age - oldest_age) & 511) > 255) fail($sformatf("renamer let ages span from %0d to %0d", oldest_age, age));
        load_seq[age] = seq_count;
        live_loads++;
        schedule_load(a, age, uop_dst(u), l);
      end else begin
        if (op_live[age]) fail($sformatf("renamer reused age %0d of an op in flight", age));
        op_live[age] = 1'b1;
        if (((age - oldest_age) & 511) > 255) fail($sformatf("renamer let ages span from %0d to %0d", oldest_age, age));
        op_uop[age] = u;
        op_accept[age] = a;
        op_stamp[age] = stamp;
        op_expect[age] = grp_expect[l];
        op_plan[age] = grp_exact[l] ? grp_plan[l] : -1;
        for (int j = 0; j < 3; j++) op_gen[age][j] = grp_gen[l][j];
        op_dst_gen[age] = tag_gen[uop_dst(u)];
        live_ops++;
        filed_total++;
        op_due_by[age] = NEVER;
        if (grp_script[l] >= 0 && grp_exact[l]) script_plan(l, age, stamp);
        if (grp_script[l] >= 0 && scr_slack[grp_script[l]] >= 0) script_deadline(age, scr_slack[grp_script[l]]);
      end
    end
    grp_held = 1'b0;
    grp_building = 1'b0;
  endfunction

  // Plan of a scripted op that is expected to issue on time
  function automatic void script_plan(int lane, int age, int stamp);
    logic [54:0] u = op_uop[age];
    int plan = stamp;
    for (int j = 0; j < 3; j++)
      if (uop_src_valid(u, j)) begin
        int t = uop_src(u, j);
        int ready = (tag_state[t] == TAG_READY) ? tag_ready[t][tag_gen[t] % 4] : tag_plan[t];
        plan = max2(plan, ready);
      end
    if (plan >= NEVER) begin
      op_plan[age] = -1;
      return;
    end
    op_plan[age] = plan;
    if (writes_dest(u)) tag_plan[uop_dst(u)] = plan + latency_of(u);
  endfunction

  // Set the latest issue cycle of a scripted op
  function automatic void script_deadline(int age, int slack);
    logic [54:0] u = op_uop[age];
    int ready = op_accept[age] + 8;
    for (int j = 0; j < 3; j++)
      if (uop_src_valid(u, j)) begin
        int t = uop_src(u, j);
        int known = (tag_state[t] == TAG_READY) ? tag_ready[t][tag_gen[t] % 4] : tag_plan[t];
        if (known >= NEVER) return;
        ready = max2(ready, known);
      end
    op_due_by[age] = ready + slack + 2;
  endfunction

  // Wakeups of a load: the missed ones are cancelled two cycles later
  function automatic void schedule_load(int a, int age, int tag, int lane);
    int c = a + max2(grp_wake[lane], 5);
    for (int k = 0; k <= grp_misses[lane]; k++) begin
      int p = -1;
      while (p < 0) begin
        p = lsu_free_pipe(c);
        if (p < 0) c++;
      end
      if (c - cyc >= LSU_RING - 4) fail("load wakeup scheduled too far ahead");
      lsu_ev_valid[c % LSU_RING][p] = 1'b1;
      lsu_ev_cancel[c % LSU_RING][p] = (k < grp_misses[lane]);
      lsu_ev_tag[c % LSU_RING][p] = tag;
      lsu_ev_gen[c % LSU_RING][p] = tag_gen[tag];
      lsu_ev_age[c % LSU_RING][p] = age;
      lsu_ev_seq[c % LSU_RING][p] = seq_count;
      tag_pending[tag]++;
      lsu_pending++;
      if (grp_script[lane] >= 0 && k == grp_misses[lane]) tag_plan[tag] = c + 1;
      c = c + 3 + grp_gap[lane];
    end
  endfunction

  // Monitor: issue checks and the execution and LSU models

  task automatic check_issue(int port, logic [47:0] field, bit store);
    int age = int'(field[8:0]);
    int pick = cyc - 2;
    logic [54:0] u;
    logic [47:0] expected;
    int cls;
    int lat;
    string where = store ? "lsu_std" : $sformatf("iss_ port %0d", port);
    if (!op_live[age]) begin
      fail($sformatf("%s issued age %0d, which is not in flight (never accepted, issued before or flushed)",
                     where, age));
      return;
    end
    u = op_uop[age];
    cls = uop_class(u);
    expected = {u[45:40], u[39:38], u[37:35], u[34:28], u[27:21], u[20:14], u[13:7], u[54:46]};
    if (store) begin
      if (field[15:9] != expected[29:23])
        fail($sformatf("lsu_std_tag %0d of age %0d, payload source 0 is %0d", field[15:9], age,
                       expected[29:23]));
    end else if (field != expected) begin
      fail($sformatf("%s age %0d payload %h, accepted as %h", where, age, field, expected));
    end

    // Port of the class
    case (cls)
      0: if (store || port > 1) fail($sformatf("FMA age %0d issued on %s", age, where));
      2: if (store || port != 3) fail($sformatf("divide age %0d issued on %s", age, where));
      3: if (!store) fail($sformatf("store data age %0d issued on %s", age, where));
      4: fail($sformatf("FP load age %0d issued on %s", age, where));
      default: if (store || port != 2) fail($sformatf("add class %0d age %0d issued on %s", cls, age, where));
    endcase

    // Pipeline depth, deadline and source readiness
    if (cyc > op_due_by[age])
      fail($sformatf("%s age %0d issued in cycle %0d, later than cycle %0d that its ready sources allow", where,
                     age, cyc, op_due_by[age]));
    if (pick < op_accept[age] + 8)
      fail($sformatf("%s age %0d picked in cycle %0d, only %0d cycles after it transferred", where, age,
                     pick, pick - op_accept[age]));
    for (int j = 0; j < 3; j++) begin
      if (uop_src_valid(u, j)) begin
        int t = uop_src(u, j);
        int ready = tag_ready[t][op_gen[age][j] % 4];
        if (ready > pick) begin
          if (ready >= NEVER)
            fail($sformatf("%s age %0d picked in cycle %0d, but source %0d (tag %0d) was never announced or its wakeup was cancelled",
                           where, age, pick, j, t));
          else
            fail($sformatf("%s age %0d picked in cycle %0d, before source %0d (tag %0d) was ready in cycle %0d",
                           where, age, pick, j, t, ready));
        end
      end
    end

    // Prediction checks
    if (op_plan[age] >= 0) begin
      exact_ops++;
      if (op_plan[age] == op_stamp[age]) begin
        int due = max2(op_accept[age] + 5, op_stamp[age] - PROMOTE_LEAD);
        lat_max = max2(lat_max, pick - due);
        lat_ops++;
        if (pick - due > 4)
          fail($sformatf("%s age %0d picked %0d cycles after it came due in cycle %0d", where, age, pick - due, due));
      end
      if (pick != op_plan[age])
        fail($sformatf("%s age %0d picked in cycle %0d, predicted %0d (stamp %0d, transferred %0d)", where,
                       age, pick, op_plan[age], op_stamp[age], op_accept[age]));
    end
    if (op_expect[age] >= 0) begin
      expect_ops++;
      if (cyc - op_accept[age] != op_expect[age])
        fail($sformatf("%s age %0d issued %0d cycles after transfer, the reference model expects %0d (bench prediction %0d)",
                       where, age, cyc - op_accept[age], op_expect[age], op_stamp[age] + 2 - op_accept[age]));
    end

    // Divider and writeback calendar
    lat = uses_writeback(u) ? latency_of(u) : 0;
    if (cls == int'(CLASS_DIV)) begin
      if (cyc < div_busy_until)
        fail($sformatf("divide age %0d issued while the divider is busy with age %0d until cycle %0d", age,
                       div_busy_age, div_busy_until));
      div_busy_until = cyc + lat;
      div_busy_age = age;
      div_issued++;
    end
    if (uses_writeback(u)) begin
      int slot = (cyc + lat - 2) % WB_RING;
      if (wb_slot_valid[slot][port])
        fail($sformatf("calendar: ages %0d and %0d both return on wb_ port %0d in cycle %0d",
                       wb_slot_age[slot][port], age, port, cyc + lat - 2));
      wb_slot_valid[slot][port] = 1'b1;
      wb_slot_dvalid[slot][port] = u[3];
      wb_slot_tag[slot][port] = uop_dst(u);
      wb_slot_gen[slot][port] = op_dst_gen[age];
      wb_slot_age[slot][port] = age;
      wb_pending++;
      if (u[3]) tag_pending[uop_dst(u)]++;
    end

    // Retire the op
    for (int j = 0; j < 3; j++) if (uop_src_valid(u, j)) drop_source(uop_src(u, j));
    op_live[age] = 1'b0;
    live_ops--;
    issued_total++;
    issued_port[store ? 3 : port]++;
    if (win_lo <= cyc && cyc < win_hi) begin
      win_issues++;
      if (!store && port < 3) win_issues_p012++;
    end
  endtask

  task automatic process_issues();
    for (int p = 0; p < 4; p++)
      if (iss_valid[p]) check_issue(p, iss_uop[48*p +: 48], 1'b0);
    if (lsu_std_valid) begin
      if (iss_valid[3]) fail("iss_valid[3] and lsu_std_valid high in one cycle");
      check_issue(3, {32'b0, lsu_std_tag, lsu_std_age}, 1'b1);
    end
  endtask

  // Tags due on wb_ in this cycle
  task automatic drive_writebacks();
    int slot = cyc % WB_RING;
    for (int p = 0; p < 4; p++) begin
      wb_valid[p] = 1'b0;
      wb_tag[7*p +: 7] = 7'(rand32());
      if (!wb_slot_valid[slot][p]) continue;
      wb_slot_valid[slot][p] = 1'b0;
      wb_pending--;
      if (!wb_slot_dvalid[slot][p]) continue;
      begin
        int t = wb_slot_tag[slot][p];
        int g = wb_slot_gen[slot][p];
        wb_valid[p] = 1'b1;
        wb_tag[7*p +: 7] = 7'(t);
        tag_ready[t][g % 4] = cyc;
        if (tag_pending[t] > 0) tag_pending[t]--;
        if (g == tag_gen[t] && tag_state[t] == TAG_BUSY) tag_state[t] = TAG_READY;
      end
    end
  endtask

  // Wakeups of this cycle, and the outcome of those two cycles ago
  task automatic drive_lsu();
    int now_slot = cyc % LSU_RING;
    int old_slot = (cyc + LSU_RING - 2) % LSU_RING;
    for (int p = 0; p < 2; p++) begin
      lsu_wake_valid[p] = 1'b0;
      lsu_wake_tag[7*p +: 7] = 7'(rand32());
      lsu_cancel[p] = 1'b0;
      if (lsu_ev_valid[now_slot][p]) begin
        int t = lsu_ev_tag[now_slot][p];
        lsu_wake_valid[p] = 1'b1;
        lsu_wake_tag[7*p +: 7] = 7'(t);
        tag_ready[t][lsu_ev_gen[now_slot][p] % 4] = cyc + 1;
      end
      if (cyc >= 2 && lsu_ev_valid[old_slot][p]) begin
        int t = lsu_ev_tag[old_slot][p];
        int age = lsu_ev_age[old_slot][p];
        lsu_ev_valid[old_slot][p] = 1'b0;
        lsu_pending--;
        if (tag_pending[t] > 0) tag_pending[t]--;
        if (lsu_ev_cancel[old_slot][p]) begin
          lsu_cancel[p] = 1'b1;
          tag_ready[t][lsu_ev_gen[old_slot][p] % 4] = NEVER;
          cancel_total++;
        end else if (load_live[age] && load_seq[age] == lsu_ev_seq[old_slot][p]) begin
          load_live[age] = 1'b0;
          live_loads--;
          if (tag_state[t] == TAG_BUSY && lsu_ev_gen[old_slot][p] == tag_gen[t]) tag_state[t] = TAG_READY;
        end
        if (tag_state[t] == TAG_DEAD && tag_pending[t] == 0) tag_state[t] = TAG_UNWRITTEN;
      end
    end
  endtask

  // Drop what a flush of the previous cycle removed
  task automatic finish_flushes();
    for (int k = 0; k < flush_count; k++) begin
      if (flush_at[k] != cyc) continue;
      begin
        int fa = flush_what[k];
        int dropped = 0;
        for (int age = 0; age < 512; age++) begin
          if (op_live[age] && younger(age, fa)) begin
            logic [54:0] u = op_uop[age];
            for (int j = 0; j < 3; j++) if (uop_src_valid(u, j)) drop_source(uop_src(u, j));
            if (writes_dest(u)) tag_state[uop_dst(u)] = TAG_UNWRITTEN;
            op_live[age] = 1'b0;
            live_ops--;
            dropped++;
          end
          if (load_live[age] && younger(age, fa)) begin
            drop_load(age);
            dropped++;
          end
        end
        flush_total++;
      end
    end
    begin
      int kept = 0;
      for (int k = 0; k < flush_count; k++) begin
        if (flush_at[k] <= cyc) continue;
        flush_at[kept] = flush_at[k];
        flush_what[kept] = flush_what[k];
        kept++;
      end
      flush_count = kept;
    end
  endtask

  // A flushed load keeps its wakeups already sent, and loses the later ones
  function automatic void drop_load(int age);
    int seq = load_seq[age];
    int tag = -1;
    for (int d = 1; d < LSU_RING - 4; d++) begin
      int s = (cyc + d) % LSU_RING;
      for (int p = 0; p < 2; p++) begin
        if (lsu_ev_valid[s][p] && lsu_ev_seq[s][p] == seq && lsu_ev_age[s][p] == age) begin
          tag = lsu_ev_tag[s][p];
          lsu_ev_valid[s][p] = 1'b0;
          lsu_pending--;
          if (tag_pending[tag] > 0) tag_pending[tag]--;
        end
      end
    end
    for (int d = 0; d < 3; d++) begin
      int s = (cyc + LSU_RING - d) % LSU_RING;
      for (int p = 0; p < 2; p++)
        if (lsu_ev_valid[s][p] && lsu_ev_seq[s][p] == seq) tag = lsu_ev_tag[s][p];
    end
    load_live[age] = 1'b0;
    live_loads--;
    if (tag >= 0) tag_state[tag] = (tag_pending[tag] > 0) ? TAG_DEAD : TAG_UNWRITTEN;
  endfunction

  function automatic void check_known();
    if ($isunknown({ren_stall, iss_valid, iss_uop, lsu_std_valid, lsu_std_tag, lsu_std_age, scan_out,
                    scan_phase}))
      fail("an output of the core domain is unknown after reset");
  endfunction

  task automatic monitor();
    if (cyc > cycle_limit) fail($sformatf("watchdog: %0d cycles", cycle_limit));
    if (xcheck_core) check_known();
    if (ren_stall === 1'b1 && track) stall_cycles++;
    if (cyc >= quiet_from && cyc <= quiet_to && (iss_valid != 0 || lsu_std_valid))
      fail("an op issued while the core is in reset");
    if (cyc >= stall_from && cyc <= stall_to && ren_stall !== 1'b1)
      fail("ren_stall low while the core is in reset or waiting for its configuration");
    if (track) process_issues();
    if (track) finish_flushes();
    drive_writebacks();
    drive_lsu();
    plan_clear((cyc + PLAN_RING - 16) % PLAN_RING);
  endtask

  // Stimulus

  int force_flush = -1;

  function automatic void do_flush(int fa);
    discard_group();
    flush_valid = 1'b1;
    flush_age = 9'(fa);
    flush_at[flush_count] = cyc + 1;
    flush_what[flush_count] = fa;
    flush_count++;
    next_age = (fa + 1) & 511;
    if (!younger(next_age, oldest_age) && next_age != oldest_age) oldest_age = next_age;
    for (int l = 0; l < 4; l++) prev_group_dst[l] = -1;
  endfunction

  // A cancel in the cycle in which the flush acts
  function automatic bit cancel_next_cycle();
    int s = (cyc + LSU_RING - 1) % LSU_RING;
    for (int p = 0; p < 2; p++)
      if (lsu_ev_valid[s][p] && lsu_ev_cancel[s][p]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void maybe_flush();
    int span;
    if (force_flush >= 0) begin
      do_flush(force_flush);
      force_flush = -1;
      return;
    end
    if (knob_flush == 0 || !chance(cancel_next_cycle() ? 5 * knob_flush : knob_flush)) return;
    span = age_span();
    if (span == 0) return;
    // Flush at the exact age of a due op
    if (chance(60)) begin
      for (int k = 0; k < 16; k++) begin
        int age = (oldest_age + urand(span)) & 511;
        if (op_live[age] && (k >= 8 || op_stamp[age] <= cyc)) begin
          do_flush(age);
          return;
        end
      end
    end
    do_flush((oldest_age + urand(span + 2) - 2) & 511);
  endfunction

  // One line a cycle of port activity, for debugging a failing run
  function automatic void trace_cycle();
    string line = $sformatf("trace %0d stall %0d", cyc, ren_stall);
    for (int l = 0; l < 4; l++)
      if (ren_valid[l] && !ren_stall) line = {line, $sformatf(" ren%0d:%0d/%h", l, ren_uop[55*l+46 +: 9], ren_uop[55*l +: 46])};
    for (int p = 0; p < 4; p++)
      if (iss_valid[p]) line = {line, $sformatf(" iss%0d:%0d", p, iss_uop[48*p +: 9])};
    if (lsu_std_valid) line = {line, $sformatf(" std:%0d", lsu_std_age)};
    for (int p = 0; p < 4; p++)
      if (wb_valid[p]) line = {line, $sformatf(" wb%0d:%0d", p, wb_tag[7*p +: 7])};
    for (int p = 0; p < 2; p++) begin
      if (lsu_wake_valid[p]) line = {line, $sformatf(" wake%0d:%0d", p, lsu_wake_tag[7*p +: 7])};
      if (lsu_cancel[p]) line = {line, $sformatf(" cancel%0d", p)};
    end
    if (flush_valid) line = {line, $sformatf(" flush:%0d", flush_age)};
    $display("%s", line);
  endfunction

  task automatic stimulus();
    flush_valid = 1'b0;
    flush_age = 9'(rand32());
    ren_valid = '0;
    ren_uop = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    if (!rst_n || !track) begin
      if (cyc < LOG_CYCLES) acc_cum[cyc] = accepted_total;
      return;
    end
    if (flush_count < 3) maybe_flush();
    if (!flush_valid && !grp_held) begin
      case (gen_mode)
        GEN_RANDOM: build_random();
        GEN_WORKLOAD: build_workload();
        GEN_DIVIDE: build_divide();
        GEN_EXACT: if (!ren_stall) build_exact();
        GEN_VECTOR: build_vector();
        GEN_SCRIPT: build_script();
        default: ;
      endcase
      grp_building = 1'b0;
    end
    if (!flush_valid && grp_held) begin
      for (int l = 0; l < 4; l++) if (grp_valid[l]) ren_uop[55*l +: 55] = grp_uop[l];
      ren_valid = grp_valid;
      if (!ren_stall) accept_group(cyc);
    end
    if (cyc < LOG_CYCLES) acc_cum[cyc] = accepted_total;
  endtask

  // One core cycle: outputs are read and inputs driven at the falling edge
  event cycle_done;
  bit   bench_running = 1'b0;

  always @(negedge clk) begin
    if (bench_running) begin
      cyc++;
      monitor();
      stimulus();
      if (cyc >= trace_from && cyc <= trace_to) trace_cycle();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic idle(int n);
    repeat (n) step();
  endtask

  // Register port

  bit          rq_write [REG_QUEUE];
  logic [7:0]  rq_addr [REG_QUEUE];
  logic [31:0] rq_wdata [REG_QUEUE];
  logic [31:0] rq_rdata [REG_QUEUE];
  bit          rq_acked [REG_QUEUE];
  int          rq_posted = 0;
  int          rq_started = 0;
  int          rq_finished = 0;
  bit          reg_busy = 1'b0;
  int          reg_wait = 0;
  int          reg_wait_limit = 200;
  bit          ack_before = 1'b0;

  function automatic int reg_post(bit write, int addr, logic [31:0] data);
    int ticket = rq_posted;
    rq_write[ticket % REG_QUEUE] = write;
    rq_addr[ticket % REG_QUEUE] = 8'(addr);
    rq_wdata[ticket % REG_QUEUE] = data;
    rq_acked[ticket % REG_QUEUE] = 1'b0;
    rq_posted++;
    return ticket;
  endfunction

  // Requester: one access at a time, the next one may follow the ack at once
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      reg_busy = 1'b0;
      while (rq_finished < rq_posted) rq_finished++;
      rq_started = rq_posted;
    end else if (reg_busy) begin
      if (reg_ack) begin
        rq_rdata[rq_started % REG_QUEUE] = reg_rdata;
        rq_acked[rq_started % REG_QUEUE] = 1'b1;
        rq_started++;
        rq_finished++;
        reg_busy = 1'b0;
      end else begin
        reg_wait++;
        if (reg_wait > reg_wait_limit)
          fail($sformatf("register access to 0x%02h not acknowledged within %0d reg_clk cycles",
                         rq_addr[rq_started % REG_QUEUE], reg_wait_limit));
      end
    end else if (rq_started < rq_posted) begin
      reg_req = 1'b1;
      reg_write = rq_write[rq_started % REG_QUEUE];
      reg_addr = rq_addr[rq_started % REG_QUEUE];
      reg_wdata = rq_wdata[rq_started % REG_QUEUE];
      reg_busy = 1'b1;
      reg_wait = 0;
    end else begin
      reg_req = 1'b0;
      reg_write = 1'(rand32());
      reg_addr = 8'(rand32());
      reg_wdata = rand32();
    end
  end

  // Protocol checks, sampled at the edge that ends each reg_clk cycle
  always @(posedge reg_clk) begin
    if (xcheck_reg) begin
      if (reg_ack === 1'b1 && $realtime > reg_rst_lo_ns * 1ns && $realtime < reg_rst_hi_ns * 1ns)
        fail("reg_ack while the register domain is in reset");
      if (reg_ack === 1'b1 && $realtime > core_rst_lo_ns * 1ns && $realtime < core_rst_hi_ns * 1ns)
        fail("reg_ack while the core is in reset");
    end
    if (xcheck_reg && reg_rst_n) begin
      if ($isunknown({reg_ack, reg_rdata})) fail("a register port output is unknown after reset");
      if (reg_ack === 1'b1 && !reg_req) fail("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_before) fail("reg_ack high for two cycles");
    end
    ack_before = (reg_ack === 1'b1);
  end

  task automatic reg_wait_for(int ticket);
    int start = cyc;
    while (rq_finished <= ticket) begin
      step();
      if (cyc - start > 20000) fail("register access never completed");
    end
  endtask

  task automatic reg_write_wait(int addr, logic [31:0] data);
    int ticket = reg_post(1'b1, addr, data);
    reg_wait_for(ticket);
    if (!rq_acked[ticket % REG_QUEUE]) fail($sformatf("write to 0x%02h was lost", addr));
    if (addr < 5) reg_image[addr] = data & reg_mask(addr);
  endtask

  task automatic reg_read_wait(int addr, output logic [31:0] data);
    int ticket = reg_post(1'b0, addr, '0);
    reg_wait_for(ticket);
    if (!rq_acked[ticket % REG_QUEUE]) fail($sformatf("read of 0x%02h was lost", addr));
    data = rq_rdata[ticket % REG_QUEUE];
  endtask

  task automatic reg_expect(int addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read_wait(addr, data);
    if (data !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, data, value));
  endtask

  function automatic logic [31:0] ticket_data(int ticket);
    if (!rq_acked[ticket % REG_QUEUE]) fail("register access was not acknowledged");
    return rq_rdata[ticket % REG_QUEUE];
  endfunction

  // Settle: the register port resends its copy continuously, so wait a few transfers
  task automatic settle_config();
    idle(120);
    cfg_apply();
  endtask

  task automatic program_image();
    for (int addr = 0; addr < 5; addr++) reg_write_wait(addr, reg_image[addr]);
    settle_config();
  endtask

  task automatic read_counters(output logic [31:0] value [11]);
    int tickets [11];
    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
    for (int i = 0; i < 11; i++) tickets[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
    reg_wait_for(tickets[10]);
    for (int i = 0; i < 11; i++) value[i] = ticket_data(tickets[i]);
  endtask

  // Common phases

  task automatic start_up(int reg_extra);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    track = 1'b0;
    clear_tracking();
    image_reset();
    cfg_apply();
    idle(20);
    rst_n = 1'b1;
    stall_from = cyc + 1;
    stall_to = cyc + reg_extra + 2;
    idle(reg_extra);
    reg_rst_n = 1'b1;
    xcheck_core = 1'b1;
    idle(2);
    xcheck_reg = 1'b1;
    begin
      int start = cyc;
      while (ren_stall !== 1'b0) begin
        step();
        if (cyc - start > 600) fail("ren_stall still high 600 cycles after reset");
      end
    end
    stall_from = NEVER;
    stall_to = NEVER;
    track = 1'b1;
    stall_cycles = 0;
    note("out of reset, configuration arrived");
  endtask

  task automatic drain(int limit);
    int start = cyc;
    gen_mode = GEN_IDLE;
    while (grp_held || live_ops > 0 || live_loads > 0 || wb_pending > 0 || lsu_pending > 0 || flush_count > 0) begin
      step();
      if (grp_held && cyc - start > 8) discard_group();
      if (cyc - start > limit) begin
        int shown = 0;
        $display("  oldest age in flight %0d, next age %0d", oldest_age, next_age);
        for (int k = 0; k < 512 && shown < 8; k++) begin
          int age = (oldest_age + k) & 511;
          if (op_live[age]) begin
            string sources = "";
            for (int j = 0; j < 3; j++)
              if (uop_src_valid(op_uop[age], j))
                sources = {sources, $sformatf(" tag %0d ready %0d", uop_src(op_uop[age], j),
                                              tag_ready[uop_src(op_uop[age], j)][op_gen[age][j] % 4])};
            $display("  pending age %0d class %0d transferred in cycle %0d, stamp %0d, uop %h,%s", age,
                     uop_class(op_uop[age]), op_accept[age], op_stamp[age], op_uop[age], sources);
            shown++;
          end
        end
        begin
          logic [31:0] counts [11];
          read_counters(counts);
          $display("  counters: %0d accepted, %0d promoted, issued %0d %0d %0d %0d, %0d hit by cancels, %0d refiled",
                   counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
          $display("  counters: %0d stall cycles, %0d window-full cycles by cycle %0d", counts[9], counts[10], cyc);
          $display("  bench: %0d accepted, %0d filed, %0d issued, %0d cancels", accepted_total, filed_total,
                   issued_total, cancel_total);
        end
        fail($sformatf("%0d ops and %0d loads still in flight %0d cycles after traffic stopped", live_ops,
                       live_loads, limit));
      end
    end
  endtask

  // Hold a group of four FMAs without sources that write four registers
  function automatic void stage_writers(int first_tag);
    group_start();
    for (int l = 0; l < 4; l++) begin
      int t = first_tag + l;
      if (!dest_free(t)) fail($sformatf("register %0d is still in use", t));
      take_dest(t, 0);
      grp_valid[l] = 1'b1;
      grp_uop[l] = {9'(next_age), 3'(CLASS_FMA), 3'(urand(8)), 2'(urand(4)), 3'(urand(8)), 7'(t),
                    7'(rand32()), 7'(rand32()), 7'(rand32()), 3'b000, 1'b1, 3'd0};
      for (int j = 0; j < 3; j++) grp_gen[l][j] = 0;
      next_age = (next_age + 1) & 511;
    end
    grp_held = 1'b1;
  endfunction

  // Give every register a value through real writebacks
  task automatic init_tags();
    for (int g = 0; g < 32; g++) begin
      stage_writers(4 * g);
      while (grp_held) step();
    end
    drain(400);
    for (int t = 0; t < 128; t++) tag_depth[t] = 0;
  endtask

  // Core reset alone: the traffic in flight is lost with it
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_rst_lo_ns = $realtime / 1ns + 30.0;
    core_rst_hi_ns = 1.0e12;
    track = 1'b0;
    clear_tracking();
    quiet_from = cyc + 4;
    quiet_to = NEVER;
    stall_from = cyc + 4;
    stall_to = NEVER;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rst_hi_ns = $realtime / 1ns;
    quiet_to = cyc;
    stall_to = cyc + 2;
    track = 1'b1;
  endtask

  // Runs

  // Sustained full rate for throughput and power
  task automatic run_workload();
    logic [31:0] at_start [11];
    logic [31:0] at_end [11];
    int tickets_before [6];
    int tickets_after [6];
    int aligned_lo;
    int aligned_hi;
    int window = 2400;
    int cycles;
    int promote_rate;
    int dispatch_rate;
    int issue_rate;
    int counted_issues;
    start_up(0);
    init_tags();
    knob_pool_lo = 0;
    knob_pool_hi = 31;
    knob_dst_lo = 32;
    knob_dst_hi = 127;
    gen_mode = GEN_WORKLOAD;
    idle(300);
    note("warm-up done, measuring");

    // Snapshot at the start of the window
    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
    for (int i = 0; i < 6; i++) tickets_before[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
    win_lo = cyc + 1;
    win_hi = win_lo + window;
    $display("FIGURE workload_start_ns %0d", int'($realtime / 1ns));
    while (cyc < win_hi) step();
    $display("FIGURE workload_end_ns %0d", int'($realtime / 1ns));

    // Snapshot at the end, traffic still running
    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
    for (int i = 0; i < 6; i++) tickets_after[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
    reg_wait_for(tickets_after[5]);
    drain(400);
    for (int i = 0; i < 6; i++) begin
      at_start[i] = ticket_data(tickets_before[i]);
      at_end[i] = ticket_data(tickets_after[i]);
    end

    // The dispatch counter places each snapshot on the transfer log
    aligned_lo = -1;
    aligned_hi = -1;
    for (int c = 1; c < cyc && c < LOG_CYCLES; c++) begin
      if (acc_cum[c] == int'(at_start[0]) && acc_cum[c - 1] != acc_cum[c]) aligned_lo = c;
      if (acc_cum[c] == int'(at_end[0]) && acc_cum[c - 1] != acc_cum[c]) aligned_hi = c;
    end
    if (aligned_lo < 0 || aligned_hi <= aligned_lo)
      fail($sformatf("dispatch counter snapshots %0d and %0d match no cycle of the transfer log", at_start[0],
                     at_end[0]));
    cycles = aligned_hi - aligned_lo;
    promote_rate = (int'(at_end[1] - at_start[1]) * 1000 + cycles / 2) / cycles;
    dispatch_rate = (win_accepts * 1000 + window / 2) / window;
    issue_rate = (win_issues * 1000 + window / 2) / window;
    counted_issues = 0;
    for (int p = 0; p < 4; p++) counted_issues += int'(at_end[2 + p] - at_start[2 + p]);
    note($sformatf("snapshots %0d cycles apart: %0d promoted, %0d issued by the counters", cycles,
                   at_end[1] - at_start[1], counted_issues));
    $display("FIGURE dispatch_per_kcycle %0d", dispatch_rate);
    $display("FIGURE promote_per_kcycle %0d", promote_rate);
    $display("FIGURE issue_per_kcycle %0d", issue_rate);
    if (dispatch_rate < 3990 || promote_rate < 3990 || issue_rate < 3990)
      fail("the block does not sustain four dispatches, promotions and issues a cycle");
    if (counted_issues < (cycles * 4) - 8 || counted_issues > (cycles * 4) + 8)
      fail($sformatf("issue counters moved by %0d in %0d cycles at full rate", counted_issues, cycles));

    // Run until the counters carry into their upper halves
    cycle_limit = 100000;
    gen_mode = GEN_WORKLOAD;
    while (issued_port[3] < 66000) begin
      idle(1000);
      if (cyc % 10000 < 1000) note($sformatf("%0d issued on port 3", issued_port[3]));
    end
    drain(400);
    begin
      logic [31:0] counts [11];
      read_counters(counts);
      check_counters(counts, "after 66000 issues on port 3");
      note($sformatf("counters: %0d accepted, %0d promoted, %0d issued on port 3", counts[0], counts[1], counts[5]));
    end
  endtask

  task automatic load_vectors();
    string dir;
    string ops_file;
    string expect_file;
    int fd;
    if (!$value$plusargs("vectors=%s", dir)) dir = "tests/cases/predict";
    ops_file = {dir, "/predict_ops.hex"};
    expect_file = {dir, "/predict_expect.hex"};
    fd = $fopen(ops_file, "r");
    if (fd == 0) fail({"cannot open ", ops_file});
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) fail({"cannot open ", expect_file});
    $fclose(fd);
    for (int i = 0; i < VECTOR_LINES; i++) begin
      vec_ops[i] = '1;
      vec_expect[i] = '1;
    end
    $readmemh(ops_file, vec_ops);
    $readmemh(expect_file, vec_expect);
    vec_groups = 0;
    while (4 * vec_groups + 3 < VECTOR_LINES && vec_ops[4 * vec_groups + 3][63:56] == 8'h00) vec_groups++;
    vec_expect_count = 0;
    while (vec_expect_count < VECTOR_LINES && vec_expect[vec_expect_count][63:16] == '0) vec_expect_count++;
    if (vec_groups == 0 || vec_expect_count == 0) fail("prediction vectors are empty");
    note($sformatf("%0d groups and %0d expected issue cycles from the reference model", vec_groups,
                   vec_expect_count));
  endtask

  // Promotion latency and prediction, without contention
  task automatic run_latency();
    start_up(0);

    // Groups of the reference model, default configuration
    load_vectors();
    assume_ready_at_reset();
    vec_next = 0;
    vec_expect_next = 0;
    gen_mode = GEN_VECTOR;
    while (vec_next < vec_groups || grp_held) step();
    drain(600);
    if (vec_expect_next != vec_expect_count)
      fail($sformatf("predict_expect.hex has %0d lines for %0d filed ops", vec_expect_count, vec_expect_next));
    note($sformatf("%0d ops issued in the cycles that the reference model predicts", expect_ops));

    // Own contention-free traffic with dependent ops and loads
    idle(80);
    init_tags();
    idle(80);
    knob_rate = 45;
    knob_dep = 60;
    knob_fma = 35;
    knob_add = 25;
    knob_div = 4;
    knob_std = 16;
    knob_load = 20;
    knob_late = 25;
    knob_late_max = 6;
    gen_mode = GEN_EXACT;
    idle(1600);
    drain(600);
    note($sformatf("%0d ops picked in their predicted cycle, %0d without waiting for a source", exact_ops,
                   lat_ops));
    if (lat_ops < 300) fail("too few contention-free ops to measure the promotion latency");
    $display("FIGURE promote_latency_max %0d", lat_max);
    if (lat_max > 4) fail($sformatf("promotion took %0d cycles from due to select", lat_max));

    // Repeat with live tags in ignored source fields
    knob_junk = 40;
    gen_mode = GEN_EXACT;
    idle(1200);
    drain(600);
    note($sformatf("%0d ops picked in their predicted cycle in all", exact_ops));
  endtask

  // Random traffic, latencies, loads and stalls
  task automatic run_random();
    start_up(0);
    reg_image[1] = {18'b0, 6'(10 + urand(30)), 3'b0, 5'(3 + urand(4))};
    reg_image[2] = random_latencies(3, 31);
    reg_image[3] = random_latencies(3, 31);
    reg_image[4] = random_latencies(3, 31);
    program_image();
    note($sformatf("latencies %h %h %h, load %h", reg_image[2], reg_image[3], reg_image[4], reg_image[1]));
    init_tags();
    knob_rate = 70;
    knob_bubble = 10;
    knob_dep = 50;
    knob_depth = 3;
    knob_miss = 25;
    knob_misses_max = 2;
    knob_late = 20;
    knob_late_max = 10;
    gen_mode = GEN_RANDOM;
    for (int k = 0; k < 4; k++) begin
      idle(1000);
      note($sformatf("%0d accepted, %0d issued, %0d cancels", accepted_total, issued_total, cancel_total));
    end
    drain(2000);
  endtask

  // Load cancels that meet consumers in P2, P3, the window, S and I, and a long consumer tree
  task automatic run_loadmiss();
    logic [31:0] counts [11];
    start_up(0);
    init_tags();
    idle(20);
    gen_mode = GEN_SCRIPT;
    scr_count = 0;
    scr_next = 0;
    for (int v = 0; v < 6; v++) begin
      int base = cyc + 4;
      int w = 8 + 2 * v;
      int load = script_load(base, 0, w, 1 + v % 2, 3 + urand(12));
      int slow = script_add(base, 1, 1, 0, 6, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0);
      void'(script_add(base + 1, 0, 0, urand(4), 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 1, 1, 0, urand(4), 0, load, slow, SRC_NONE, 1'b0));
      void'(script_add(base + 1, 2, 3, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 2, 0, 2, 2, 0, load, SRC_POOL, SRC_NONE, 1'b0));
      void'(script_add(base + 2, 1, 2, 2, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + w - 6, 0, 1, 0, 1, load, SRC_POOL, SRC_NONE, 1'b0));
      void'(script_add(base + w - 5, 0, 0, 0, 0, load, SRC_NONE, SRC_POOL, 1'b0));
      void'(script_add(base + w - 4, 0, 1, 0, 1, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + w - 3, 2, 0, 0, 0, load, SRC_POOL, SRC_POOL, 1'b0));
      run_script();
      idle(60 + w);
    end
    drain(1500);
    note("load cancels at P2, P3, window, S and I done");

    // A missed load whose consumer feeds more consumers than any window holds
    begin
      int base = cyc + 4;
      int load = script_load(base, 0, 2 + cfg_load_hit, 1, 30);
      int head = script_add(base + 1, 0, 0, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0);
      for (int i = 0; i < 28; i++)
        void'(script_add(base + 2 + i / 4, i % 4, (i % 3 == 0) ? 1 : 0, urand(4), (i % 3 == 0) ? 1 : 0,
                         head, (i % 2 == 0) ? SRC_POOL : SRC_NONE, SRC_NONE, 1'b0));
      run_script();
      drain(2000);
      note("missed load with a tree of 28 consumers done");
    end

    // Program a miss latency of 0
    reg_image[1] = {18'b0, 6'd0, 3'b0, 5'(cfg_load_hit)};
    program_image();
    scr_count = 0;
    scr_next = 0;

    // Fill the window with consumers of two late loads
    for (int v = 0; v < 6; v++) begin
      int base = cyc + 4;
      int count = 9 + v % 4;
      int first = script_load(base, 0, 16 + cfg_load_hit + v, 1, 6);
      int second = script_load(base, 1, 24 + cfg_load_hit + v, 0, 0);
      for (int i = 0; i < count; i++) begin
        int k = script_add(base + 1 + i / 4, i % 4, (i % 3 == 2) ? 0 : 1, 0, 1, first, second, SRC_NONE, 1'b0);
        scr_slack[k] = 40;
      end
      run_script();
      idle(70);
    end
    drain(1500);
    note("many refile-pending entries from one cancel done");

    // Cancel a long divide in I
    for (int v = 0; v < 4; v++) begin
      int base = cyc + 4;
      int load = script_load(base, 0, 10 + cfg_load_hit, 1, 1 + v);
      int k = script_add(base + 1, 0, 2, 3, 0, load, SRC_POOL, SRC_NONE, 1'b0);
      scr_slack[k] = 14;
      run_script();
      idle(60);
    end
    drain(1500);
    note("divides cancelled in I done");

    // Cancel four consumers promoted together
    knob_dst_set = 2;
    for (int w = 5; w <= 11; w++) begin
      int base = cyc + 4;
      int load = script_load(base, 0, w, 1, 8);
      void'(script_add(base + 1, 0, 0, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 1, 1, 0, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 1, 2, 1, 0, 1, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 1, 3, 3, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      run_script();
      idle(40);
    end
    knob_dst_set = 0;
    drain(1500);
    note("cancels at each P2 lane done");

    // Miss one load repeatedly under a full window
    begin
      int episodes = 0;
      int previous = 0;
      counts[7] = 0;
      while (counts[7] < 17000) begin
        for (int n = 0; n < 8; n++) begin
          int base = cyc + 4;
          int load;
          scr_count = 0;
          scr_next = 0;
          load = script_load(base, 0, 8 + cfg_load_hit, 32, 4);
          for (int i = 0; i < 12; i++)
            void'(script_add(base + 1 + i / 4, i % 4, (i % 3 == 2) ? 0 : 1, 0, 1, load, SRC_NONE, SRC_NONE, 1'b0));
          run_script();
          idle(240);
          episodes++;
        end
        read_counters(counts);
        note($sformatf("%0d storm episodes, %0d refiled", episodes, counts[7]));
        if (int'(counts[7]) < previous) fail($sformatf("refile counter went back from %0d to %0d", previous, counts[7]));
        if (episodes > 400) fail("the refile counter stayed below 17000");
        previous = int'(counts[7]);
      end
      drain(2000);
      read_counters(counts);
      if (int'(counts[1]) != filed_total + int'(counts[7]))
        fail($sformatf("promotion counter %0d, %0d ops filed and %0d refiled", counts[1], filed_total, counts[7]));
    end

    // Random traffic heavy in loads and misses
    knob_rate = 75;
    knob_load = 35;
    knob_dep = 70;
    knob_depth = 3;
    knob_miss = 50;
    knob_misses_max = 2;
    knob_gap_max = 24;
    gen_mode = GEN_RANDOM;
    idle(1500);
    drain(2000);
    note($sformatf("%0d cancels sent", cancel_total));
    read_counters(counts);
    note($sformatf("counters: %0d ops hit by cancels, %0d refiled", counts[6], counts[7]));
    if (counts[6] == 0 || counts[7] == 0) fail("cancel and refile counters did not move");
  endtask

  // Flushes at random ages over cancels, dispatches and promotions
  task automatic run_flush();
    logic [31:0] counts [11];
    start_up(0);
    init_tags();
    knob_rate = 75;
    knob_dep = 50;
    knob_load = 25;
    knob_miss = 30;
    knob_flush = 3;
    gen_mode = GEN_RANDOM;
    for (int k = 0; k < 4; k++) begin
      idle(1000);
      note($sformatf("%0d accepted, %0d issued, %0d flushes", accepted_total, issued_total, flush_total));
    end
    knob_flush = 0;
    drain(2000);

    // Flush at the exact age of a waiting consumer
    // The consumer waits behind 0 to 11 others, so it takes each window entry in turn.
    gen_mode = GEN_SCRIPT;
    for (int v = 0; v < 14; v++) begin
      int base = cyc + 4;
      int ahead = v % 12;
      int load;
      scr_count = 0;
      scr_next = 0;
      load = script_load(base, 0, 24 + cfg_load_hit, 0, 0);
      for (int i = 0; i < ahead; i++)
        void'(script_add(base + 1 + i / 4, i % 4, (i % 3 == 0) ? 0 : 1, 0, 1, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 2 + ahead / 4, v % 4, (v % 3 == 0) ? 0 : 1, 0, 1, load, SRC_POOL, SRC_NONE, 1'b0));
      run_script();
      idle((v < 12) ? 9 : 2 + v);
      force_flush = (next_age + 511) & 511;
      idle(50);
    end
    drain(1000);
    note("flushes at the age of a waiting op done");
    read_counters(counts);
    if (int'(counts[8]) != flush_total)
      fail($sformatf("flush counter reads %0d after %0d flushes", counts[8], flush_total));
  endtask

  // Back-to-back divides beside full-rate traffic, and divides behind missed loads
  task automatic run_divide();
    int ports_before;
    start_up(0);
    reg_image[1] = {18'b0, 6'd6, 3'b0, 5'd4};
    program_image();
    init_tags();
    knob_pool_lo = 0;
    knob_pool_hi = 31;
    knob_dst_lo = 32;
    knob_dst_hi = 127;
    gen_mode = GEN_DIVIDE;
    idle(300);
    win_lo = cyc + 1;
    win_hi = win_lo + 1200;
    ports_before = div_issued;
    stall_cycles = 0;
    while (cyc < win_hi) step();
    note($sformatf("%0d divides, %0d ops for ports 0 to 2 accepted and %0d issued in 1200 cycles",
                   div_issued - ports_before, win_accepts_p012, win_issues_p012));
    if (win_accepts_p012 < 3300)
      fail($sformatf("ren_stall was high in %0d of 1200 cycles beside the divides", stall_cycles));
    if (win_issues_p012 < win_accepts_p012 - 24) fail("ports 0 to 2 fell behind their traffic beside the divides");
    drain(600);
    if (div_issued - ports_before < 1200 / 31) fail("too few divides for back-to-back operation");

    // A divide behind a missed load, and an independent divide after it
    knob_pool_lo = 0;
    knob_pool_hi = 127;
    knob_dst_lo = 0;
    knob_dst_hi = 127;
    gen_mode = GEN_SCRIPT;
    scr_count = 0;
    scr_next = 0;
    for (int v = 0; v < 8; v++) begin
      int base = cyc + 4;
      int load = script_load(base, 0, 2 + cfg_load_hit + (v % 3), 1, (v < 4) ? 1 + v : 20 + v);
      int first = script_add(base + 1, 0, 2, 1, 0, load, SRC_POOL, SRC_NONE, 1'b0);
      void'(script_add(base + 1, 1, 2, v % 4, 0, load, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 2, 0, 2, v % 4, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 3, 0, 0, 0, 0, first, SRC_POOL, SRC_NONE, 1'b0));
      void'(script_add(base + 3, 1, 3, 0, 0, first, SRC_NONE, SRC_NONE, 1'b0));
      run_script();
      idle(50);
    end
    drain(1500);
    note("divide review cases done");

    // Divides queued past the prediction horizon
    scr_count = 0;
    scr_next = 0;
    begin
      int base = cyc + 4;
      int last = -1;
      for (int i = 0; i < 8; i++) begin
        last = script_add(base + i, 0, 2, 3, 0, SRC_POOL, SRC_POOL, SRC_NONE, 1'b0);
        void'(script_add(base + i, 1, (i % 2 == 0) ? 0 : 1, 0, 0, last, SRC_NONE, SRC_NONE, 1'b0));
      end
      run_script();
    end
    drain(1500);
    note("clamped divides done");
  endtask

  // Full banks, full window and refiles under continuous rename traffic
  task automatic run_full();
    logic [31:0] counts [11];
    start_up(0);
    reg_image[3] = {3'b0, 5'd29, 3'b0, 5'd31, 3'b0, 5'd4, 3'b0, 5'd4};
    program_image();
    init_tags();
    knob_rate = 100;
    knob_bubble = 0;
    knob_fma = 25;
    knob_add = 15;
    knob_div = 3;
    knob_std = 40;
    knob_load = 17;
    knob_dep = 80;
    knob_depth = 2;
    knob_lclass_mask = 8'b0000_1100;
    knob_miss = 30;
    knob_late = 50;
    knob_late_max = 120;
    knob_gap_max = 30;
    // Send every op down lane 0, so that one bank pair fills while the ROB span allows it
    knob_lanes = 4'b0001;
    gen_mode = GEN_RANDOM;
    for (int k = 0; k < 5; k++) begin
      idle(500);
      note($sformatf("%0d accepted, %0d issued, %0d stall cycles", accepted_total, issued_total, stall_cycles));
    end
    drain(4000);
    read_counters(counts);
    note($sformatf("counters: %0d stall cycles, %0d window-full cycles, %0d refiled", counts[9], counts[10],
                   counts[7]));
    if (stall_cycles < 200) fail("the banks never filled");
    if (counts[10] == 0) fail("the window never filled");
    if (counts[7] == 0) fail("no op was refiled");

    // Fill the other bank pairs
    for (int lane = 1; lane < 4; lane++) begin
      stall_cycles = 0;
      knob_lanes = 1 << lane;
      gen_mode = GEN_RANDOM;
      idle(1500);
      drain(4000);
      note($sformatf("lane %0d: %0d accepted, %0d issued, %0d stall cycles", lane, accepted_total, issued_total,
                     stall_cycles));
      if (stall_cycles < 100) fail($sformatf("the banks of lane %0d never filled", lane));
    end
  endtask

  // Register map, snapshots and configuration through the register port
  task automatic run_regport();
    logic [31:0] data;
    logic [31:0] counts [11];
    int unlisted [8] = '{8'h05, 8'h07, 8'h09, 8'h0f, 8'h1b, 8'h1f, 8'h80, 8'hff};
    start_up(0);

    // Reset values, write-only and unlisted addresses
    for (int addr = 0; addr < 5; addr++) reg_expect(addr, reg_image[addr], "reset value");
    reg_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT read");
    for (int i = 0; i < 8; i++) reg_write_wait(unlisted[i], rand32());
    for (int i = 0; i < 8; i++) reg_expect(unlisted[i], 32'h0, "unlisted address");
    for (int addr = 0; addr < 5; addr++) reg_expect(addr, reg_image[addr], "after unlisted writes");
    note("register map checked");

    // Random configuration, written back to back and read back masked
    begin
      int tickets [5];
      reg_image[1] = {rand32()} & ~32'h0000_3f1f | {18'b0, 6'(12 + urand(20)), 3'b0, 5'(3 + urand(3))};
      reg_image[2] = random_latencies(3, 31);
      reg_image[3] = random_latencies(3, 31);
      reg_image[4] = random_latencies(3, 31);
      for (int addr = 1; addr < 5; addr++) tickets[addr] = reg_post(1'b1, addr, reg_image[addr]);
      reg_wait_for(tickets[4]);
      for (int addr = 1; addr < 5; addr++) reg_image[addr] &= reg_mask(addr);
      for (int addr = 0; addr < 5; addr++) reg_expect(addr, reg_image[addr], "read back");
      settle_config();
    end

    // Traffic with the new latencies, then the counters
    init_tags();
    knob_rate = 60;
    knob_load = 0;
    knob_div = 0;
    knob_dep = 50;
    gen_mode = GEN_RANDOM;
    idle(800);
    drain(1500);
    flush_valid = 1'b0;
    read_counters(counts);
    check_counters(counts, "first snapshot");

    // A quiet flush that drops nothing counts one event
    gen_mode = GEN_IDLE;
    force_flush = (next_age + 511) & 511;
    idle(4);

    // Counting disabled
    reg_write_wait(REG_CTRL, 32'h2);
    settle_config();
    gen_mode = GEN_RANDOM;
    idle(300);
    drain(1500);
    begin
      logic [31:0] frozen [11];
      read_counters(frozen);
      for (int i = 0; i < 8; i++)
        if (frozen[i] != counts[i])
          fail($sformatf("counter 0x%02h moved from %0d to %0d with counting disabled", REG_COUNT_BASE + i,
                         counts[i], frozen[i]));
      if (frozen[8] != counts[8] + 1) fail($sformatf("flush counter %0d after one flush, was %0d", frozen[8], counts[8]));
    end
    reg_write_wait(REG_CTRL, 32'h3);
    settle_config();

    // Counting again from the frozen values: a write and a read during a snapshot
    accepted_total = 0;
    filed_total = 0;
    issued_total = 0;
    for (int p = 0; p < 4; p++) issued_port[p] = 0;
    gen_mode = GEN_RANDOM;
    idle(400);
    drain(1500);
    begin
      int read;
      logic [31:0] frozen [11];
      void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
      void'(reg_post(1'b1, REG_CLASS_LAT1, reg_image[4]));
      read = reg_post(1'b0, REG_COUNT_BASE, '0);
      reg_wait_for(read);
      data = ticket_data(read);
      read_counters(frozen);
      if (int'(frozen[0] - counts[0]) != accepted_total)
        fail($sformatf("dispatch counter moved by %0d for %0d accepted ops", frozen[0] - counts[0],
                       accepted_total));
      if (data != frozen[0]) fail("counter read during a snapshot returned a stale copy");
      for (int p = 0; p < 4; p++)
        if (int'(frozen[2 + p] - counts[2 + p]) != issued_port[p])
          fail($sformatf("issue counter of port %0d moved by %0d for %0d issues", p, frozen[2 + p] - counts[2 + p],
                         issued_port[p]));
    end
    reg_expect(REG_CLASS_LAT1, reg_image[4], "write during a snapshot");

    // Read the held copy after more traffic
    read_counters(counts);
    gen_mode = GEN_RANDOM;
    idle(300);
    drain(1500);
    for (int i = 0; i < 11; i++) reg_expect(REG_COUNT_BASE + i, counts[i], "held snapshot");
    note("counters checked");
  endtask

  task automatic check_counters(logic [31:0] counts [11], string what);
    if (int'(counts[0]) != accepted_total)
      fail($sformatf("%s: dispatch counter %0d, %0d ops accepted", what, counts[0], accepted_total));
    if (int'(counts[1]) != filed_total + int'(counts[7]))
      fail($sformatf("%s: promotion counter %0d, %0d ops filed and %0d refiled", what, counts[1], filed_total,
                     counts[7]));
    for (int p = 0; p < 4; p++)
      if (int'(counts[2 + p]) != issued_port[p])
        fail($sformatf("%s: issue counter of port %0d reads %0d, %0d issued", what, p, counts[2 + p],
                       issued_port[p]));
    if (counts[6] != 0) fail($sformatf("%s: cancels counted without loads", what));
    if (int'(counts[8]) != flush_total) fail($sformatf("%s: flush counter %0d, %0d flushes", what, counts[8], flush_total));
  endtask

  // Core reset alone, in traffic and in a register access
  task automatic run_core_reset();
    logic [31:0] counts [11];
    int snapshot;
    int pending;
    int withheld;
    int first;
    start_up(300);
    note("ren_stall stayed high while the register domain was held in reset");

    // Non-default latencies, as software would leave them
    reg_image[2] = {3'b0, 5'd17, 3'b0, 5'd11, 3'b0, 5'd23, 3'b0, 5'd9};
    reg_image[3] = {3'b0, 5'd3, 3'b0, 5'd9, 3'b0, 5'd7, 3'b0, 5'd5};
    reg_image[4] = {3'b0, 5'd11, 3'b0, 5'd6, 3'b0, 5'd4, 3'b0, 5'd13};
    program_image();
    init_tags();
    knob_rate = 80;
    knob_dep = 40;
    knob_add = 40;
    gen_mode = GEN_RANDOM;
    idle(500);

    // Reset while a counter read waits behind a snapshot
    reg_wait_limit = 4000;
    snapshot = reg_post(1'b1, REG_SNAPSHOT, rand32());
    pending = reg_post(1'b0, REG_COUNT_BASE + 1, '0);
    while (rq_finished <= snapshot) step();
    note("core reset asserted in traffic and during a counter read");
    core_reset_begin();
    idle(40);
    withheld = reg_post(1'b0, REG_CLASS_LAT0, '0);
    idle(100);
    if (rq_finished > withheld) fail("a register access completed while the core was in reset");
    core_reset_end();

    // A register access and a rename offer from the first cycle after the reset
    first = reg_post(1'b0, REG_CLASS_LAT1, '0);
    stage_writers(0);
    while (grp_held) begin
      step();
      if (cyc > stall_to + 1000) fail("the first rename group after the reset never transferred");
    end
    note($sformatf("first rename group after the reset transferred in cycle %0d", cyc));
    reg_wait_for(first);
    void'(ticket_data(pending));
    if (ticket_data(withheld) != reg_image[3]) fail("the access withheld over the core reset read a wrong value");
    if (ticket_data(first) != reg_image[4]) fail("the first access after the core reset read a wrong value");
    reg_wait_limit = 200;
    drain(600);

    // The programmed latencies still hold: a default one would double-book a calendar
    init_tags();
    gen_mode = GEN_RANDOM;
    knob_load = 10;
    knob_miss = 0;
    idle(800);
    drain(1500);
    read_counters(counts);
    if (int'(counts[0]) != accepted_total)
      fail($sformatf("dispatch counter %0d after the reset, %0d ops accepted since", counts[0], accepted_total));
    for (int p = 0; p < 4; p++)
      if (int'(counts[2 + p]) != issued_port[p])
        fail($sformatf("issue counter of port %0d reads %0d after the reset, %0d issued since", p, counts[2 + p],
                       issued_port[p]));
    note("counters restarted from zero with the core");
  endtask

  // Register reset alone while the core runs
  task automatic run_reg_reset();
    int issued_before;
    int first;
    start_up(0);
    reg_image[4] = {3'b0, 5'd3, 3'b0, 5'd9, 3'b0, 5'd12, 3'b0, 5'd8};
    reg_image[2] = {3'b0, 5'd28, 3'b0, 5'd10, 3'b0, 5'd20, 3'b0, 5'd12};
    program_image();
    init_tags();

    // Traffic avoids the latencies that the reset changes
    knob_rate = 80;
    knob_lclass_mask = 8'b1011_1111;
    knob_div_fmt_mask = 4'b1011;
    gen_mode = GEN_RANDOM;
    idle(300);
    void'(reg_post(1'b0, REG_CLASS_LAT1, '0));
    while (!reg_busy) step();
    reg_rst_n = 1'b0;
    reg_rst_lo_ns = $realtime / 1ns + 20.0;
    reg_rst_hi_ns = 1.0e12;
    issued_before = issued_total;
    idle(40);
    if (issued_total == issued_before) begin
      if (live_ops == 0) fail("no traffic in flight during the register reset");
      fail($sformatf("no op issued during the register reset, %0d ops in flight", live_ops));
    end
    reg_rst_n = 1'b1;
    reg_rst_hi_ns = $realtime / 1ns;
    first = reg_post(1'b0, REG_CLASS_LAT1, '0);
    reg_wait_for(first);
    image_reset();
    if (ticket_data(first) != reg_image[4]) fail("first access after the register reset did not read the reset value");
    note("register reset done, core kept issuing");
    idle(200);
    drain(1500);
    settle_config();
    for (int addr = 0; addr < 5; addr++) reg_expect(addr, reg_image[addr], "after register reset");

    // The core now uses the reset values
    knob_lclass_mask = 8'hff;
    knob_div_fmt_mask = 4'hf;
    knob_add = 45;
    knob_div = 10;
    gen_mode = GEN_RANDOM;
    idle(800);
    drain(1500);
  endtask

  // This run is the shift power workload. The netlist shifts random data through every chain, so
  // the power analysis sees scan activity. The RTL has no chains, so only the phase counter is checked.
  task automatic run_shift_power();
    int edges = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_clk_run = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    repeat (3) @(negedge clk);
    for (int k = 0; k < 3000; k++) begin
      if (k == 1500) begin
        scan_en = 1'b0;
        repeat (2) @(negedge clk);
        edges = 0;
      end
      if (k == 0 || k == 1500) begin
        if (scan_phase !== 2'd0) fail($sformatf("scan_phase %0d after edges with scan_en low", scan_phase));
      end
      scan_en = 1'b1;
      scan_in = 16'(rand32());
      @(negedge clk);
      edges++;
      if (scan_phase !== 2'(edges % 4))
        fail($sformatf("scan_phase %0d after %0d shift edges", scan_phase, edges));
      if (k % 1000 == 999) note($sformatf("%0d shift cycles", k + 1));
    end
    scan_en = 1'b0;
  endtask

  // Dependency chains across groups (R1) and wakeups in the consumer's P3 (R2)
  task automatic run_directed();
    start_up(0);
    init_tags();
    idle(80);

    // Chains through the groups in D3 and D4 and older lanes
    knob_rate = 80;
    knob_dep = 50;
    knob_prev_dep = 80;
    knob_depth = 6;
    knob_fma = 40;
    knob_add = 30;
    knob_div = 0;
    knob_std = 20;
    knob_load = 10;
    knob_late = 0;
    gen_mode = GEN_EXACT;
    idle(800);
    drain(600);
    note($sformatf("%0d chained ops picked in their predicted cycle", exact_ops));
    if (exact_ops < 400) fail("too few chained ops");

    // A writeback and a load wakeup in each stage of the consumer
    knob_prev_dep = 0;
    idle(80);
    gen_mode = GEN_SCRIPT;
    scr_count = 0;
    scr_next = 0;
    for (int k = 2; k <= 10; k++) begin
      int base = cyc + 4;
      int producer = script_add(base, 0, (k % 2 == 0) ? 0 : 1, 0, (k % 2 == 0) ? 0 : 1, SRC_POOL, SRC_POOL,
                                SRC_NONE, 1'b1);
      void'(script_add(base + k, 1, 0, 0, 0, producer, SRC_NONE, SRC_NONE, 1'b1));
      run_script();
      idle(30);
    end
    for (int w = 5; w <= 10; w++) begin
      int base = cyc + 4;
      int load = script_load(base, 0, w, 0, 0);
      void'(script_add(base + 1, 0, (w % 2 == 0) ? 0 : 1, 0, 1, load, SRC_NONE, SRC_NONE, 1'b1));
      void'(script_add(base + 1, 1, 3, 0, 0, load, SRC_NONE, SRC_NONE, 1'b1));
      run_script();
      idle(30);
    end
    drain(600);
    note("writebacks and wakeups in every stage of the consumer done");

    // Two FMAs promoted together take both FMA ports
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        int base = cyc + 4;
        void'(script_add(base, a, 0, urand(4), 0, SRC_POOL, SRC_POOL, SRC_POOL, 1'b1));
        void'(script_add(base, b, 0, urand(4), 0, SRC_POOL, SRC_POOL, SRC_NONE, 1'b1));
        run_script();
        idle(20);
      end
    end
    drain(600);

    // Follow each short divide with one of latency 16
    // Its result then returns exactly 16 cycles after the slot of the divide before it.
    for (int first = 3; first < 16; first += 3) begin
      reg_image[2] = {3'b0, 5'(first + 2), 3'b0, 5'd16, 3'b0, 5'(first + 1), 3'b0, 5'(first)};
      program_image();
      scr_count = 0;
      scr_next = 0;
      for (int fmt = 0; fmt < 4; fmt++) begin
        int base = cyc + 4;
        if (fmt == 2) continue;
        void'(script_add(base, 0, 2, fmt, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1));
        void'(script_add(base + 1, 0, 2, 2, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1));
        run_script();
        idle(50);
      end
      drain(600);
    end

    // Run exact traffic with latencies up to 31
    reg_image[2] = {3'b0, 5'd31, 3'b0, 5'd16, 3'b0, 5'd8, 3'b0, 5'd12};
    reg_image[3] = {3'b0, 5'd27, 3'b0, 5'd16, 3'b0, 5'd19, 3'b0, 5'd3};
    reg_image[4] = {3'b0, 5'd24, 3'b0, 5'd31, 3'b0, 5'd17, 3'b0, 5'd15};
    program_image();
    knob_div = 8;
    knob_prev_dep = 40;
    knob_junk = 40;
    gen_mode = GEN_EXACT;
    idle(800);
    drain(600);

    // Serve a bank's due entries from past its last grant
    // Lane 0 alternates between banks 0 and 1, so bank 1 holds P, Q and R in entries 0 to 2. Q comes due
    // one cycle before P and R, and R must then go ahead of P.
    reg_image[3] = {3'b0, 5'd5, 3'b0, 5'd4, 3'b0, 5'd3, 3'b0, 5'd6};
    program_image();
    for (int n = 0; n < 4; n++) begin
      int base = cyc + 4;
      int first;
      int second;
      int last;
      scr_count = 0;
      scr_next = 0;
      first = script_add(base, 0, 0, 0, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1);
      void'(script_add(base + 1, 0, 0, 0, 2, first, SRC_NONE, SRC_NONE, 1'b0));
      second = script_add(base + 2, 0, 0, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1);
      void'(script_add(base + 3, 0, 1, 0, 2, second, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 4, 0, 1, 0, 2, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
      last = script_add(base + 5, 0, 1, 0, 2, first, SRC_NONE, SRC_NONE, 1'b0);
      scr_slack[last] = 0;
      run_script();
      idle(40);
    end
    drain(600);

    // Keep the consumers of an escaped op in the NRB
    // Eleven ops wait on a late load in all entries but one of the twelve-entry window, their youngest sibling takes
    // the last, and an independent op that finds no slot makes the window escape that sibling. Its consumers are
    // then predicted from the refile, so they stay in the NRB and leave the free slot to the op sent with them.
    reg_image[1] = {18'b0, 6'd40, 3'b0, 5'(cfg_load_hit)};
    program_image();
    for (int n = 0; n < 4; n++) begin
      int base = cyc + 4;
      int late;
      int youngest;
      scr_count = 0;
      scr_next = 0;
      late = script_load(base, 0, 110, 0, 0);
      for (int i = 0; i < 11; i++)
        void'(script_add(base + 1 + i / 4, i % 4, (i % 3 == 0) ? 1 : 0, 0, 1, late, SRC_NONE, SRC_NONE, 1'b0));
      youngest = script_add(base + 4, 0, n % 2, 0, 1 + n / 2, late, SRC_NONE, SRC_NONE, 1'b0);
      void'(script_add(base + 6, 1, 1, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 30, 0, 0, 0, 1, youngest, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 30, 1 + n % 2, 1, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1));
      void'(script_add(base + 30, 3, 0, 0, 1, youngest, SRC_POOL, SRC_NONE, 1'b0));
      run_script();
      drain(1000);
    end
    note("consumers of escaped ops waited in the NRB");
    note($sformatf("%0d ops picked in their predicted cycle in all", exact_ops));
  endtask

  // Main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    if ($value$plusargs("trace_from=%d", trace_from)) trace_to = trace_from + 300;
    void'($value$plusargs("trace_to=%d", trace_to));
    if (test_name == "shift_power") clk_half_ns = 0.5;
    clear_tracking();
    image_reset();
    cfg_apply();
    for (int i = 0; i < LOG_CYCLES; i++) acc_cum[i] = 0;

    fork
      forever begin
        #(clk_half_ns * 1ns);
        clk = ~clk;
      end
      begin
        #(1.3ns);
        forever begin
          #(2.5ns);
          if (reg_clk_run) reg_clk = ~reg_clk;
        end
      end
      begin
        #(200us);
        fail("watchdog: simulated time limit");
      end
    join_none

    note($sformatf("test %s, clk period %0.3f ns", test_name, 2.0 * clk_half_ns));
    bench_running = (test_name != "shift_power");
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "loadmiss": run_loadmiss();
      "flush": run_flush();
      "divide": run_divide();
      "full": run_full();
      "regport": run_regport();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "shift_power": run_shift_power();
      "directed": run_directed();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("%0d ops filed and issued since the last reset", filed_total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
