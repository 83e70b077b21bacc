// Scheduler top-level testbench

module fps_tb #(
  // A run at another window depth sets the design's parameter to the same value
  parameter int WINDOW_DEPTH = 12
);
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
  localparam int GEN_CHAINS = 7;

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
      0: return 32'h0000_0001;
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
  int          op_issue [512];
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
  int knob_rate;
  int knob_bubble;
  int knob_fma;
  int knob_add;
  int knob_div;
  int knob_std;
  int knob_load;
  int knob_dep;
  int knob_prev_dep;
  int knob_depth;
  int knob_miss;
  int knob_misses_max;
  int knob_late;
  int knob_late_max;
  int knob_gap_max;
  int knob_lclass_mask;
  int knob_div_fmt_mask;
  int knob_pool_lo;
  int knob_pool_hi;
  int knob_dst_lo;
  int knob_dst_hi;
  int knob_flush;
  int knob_div_ahead;
  int knob_lanes;
  int knob_junk;
  int knob_dst_set;
  int knob_stall_offer;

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

  // Reference of the stall-cycle counter: cycles in which rename offered ops while ren_stall was high
  int lost_cycles = 0;
  int lost_cum [LOG_CYCLES];
  int lost_from = NEVER;
  bit stall_before = 1'b0;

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
  int  stall_low_at = NEVER;
  real reg_release_ns = 1.0e12;
  int  reg_release_edges = 0;
  bit  config_due = 1'b0;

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
  int scr_age [SCRIPT_SIZE];
  int scr_slack [SCRIPT_SIZE];
  int scr_field [SCRIPT_SIZE][3];
  bit scr_wait = 1'b0;

  // Start each test from the same knobs and traffic state
  function automatic void knob_defaults();
    knob_rate = 80;
    knob_bubble = 0;
    knob_fma = 35;
    knob_add = 25;
    knob_div = 5;
    knob_std = 15;
    knob_load = 20;
    knob_dep = 40;
    knob_prev_dep = 0;
    knob_depth = 3;
    knob_miss = 20;
    knob_misses_max = 1;
    knob_late = 10;
    knob_late_max = 8;
    knob_gap_max = 20;
    knob_lclass_mask = 8'hff;
    knob_div_fmt_mask = 4'hf;
    knob_pool_lo = 0;
    knob_pool_hi = 127;
    knob_dst_lo = 0;
    knob_dst_hi = 127;
    knob_flush = 0;
    knob_div_ahead = 24;
    knob_lanes = 4'hf;
    knob_junk = 0;
    knob_dst_set = 0;
    knob_stall_offer = 0;
    gen_mode = GEN_IDLE;
    scr_count = 0;
    scr_next = 0;
    scr_wait = 1'b0;
    win_lo = NEVER;
    win_hi = NEVER;
    win_accepts = 0;
    win_issues = 0;
    win_accepts_p012 = 0;
    win_issues_p012 = 0;
  endfunction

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
      op_issue[i] = -1;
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
    lost_cycles = 0;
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

  // Dependency chains: lane g carries chain g, and each op reads the destination of the one before it
  int chain_lanes = 1;
  int chain_period = 1;
  int chain_tail [4];
  int chain_offer = -1;
  int chain_first = -1;

  function automatic void build_chains();
    int free = 0;
    if (chain_offer >= 0 && cyc < chain_offer + chain_period) return;

    // Offer a whole group or none, because rename keeps program order across the chains
    for (int t = knob_dst_lo; t <= knob_dst_hi; t++) if (dest_free(t)) free++;
    if (free < chain_lanes || age_span() + chain_lanes > 250) return;
    group_start();
    for (int l = 0; l < chain_lanes; l++) begin
      int tail = chain_tail[l];
      if (!build_lane(l, int'(CLASS_FMA), urand(4), 0, (tail >= 0) ? 3'b001 : 3'b000, 0, 1'b0, tail))
        fail($sformatf("chain %0d found no destination", l));

      // Hold the new tail as if read, so that no other chain takes it as a destination
      if (tail >= 0) drop_source(tail);
      chain_tail[l] = uop_dst(grp_uop[l]);
      take_source(chain_tail[l]);
    end
    grp_held = (grp_valid != 0);
    if (!grp_held) return;
    chain_offer = cyc;
    if (chain_first < 0) chain_first = cyc;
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
    if (scr_wait && !script_group_fits()) return;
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

  // With scr_wait set, rename holds the next scripted group until its destinations are free and its ages keep
  // at most 255 in flight, as a renamer does, in place of failing on a missing register
  // The count assumes that the pool of sources lies outside the range of destinations.
  function automatic bit script_group_fits();
    int used = 0;
    int ops = 0;
    int dests = 0;
    int free = 0;
    for (int k = scr_next; k < scr_count && scr_cycle[k] <= cyc && used < 4; k++) begin
      int lane = (scr_lane[k] >= 0) ? scr_lane[k] : used;
      if (lane < used || lane > 3) break;
      used = lane + 1;
      ops++;
      if (scr_cls[k] != int'(CLASS_STD)) dests++;
    end
    for (int t = knob_dst_lo; t <= knob_dst_hi; t++)
      if (dest_free(t) && (t & knob_dst_set) == knob_dst_set) free++;
    return free >= dests && age_span() + ops <= 255;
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
      end else if (scr_field[k][j] >= 0) begin
        src[j] = scr_dst[scr_field[k][j]];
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
    scr_age[k] = next_age;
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
    for (int j = 0; j < 3; j++) scr_field[k][j] = -1;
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
        op_issue[age] = -1;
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
    op_issue[age] = cyc;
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

    // Count a stalled offer of the last cycle
    // A directed test may change ren_valid after the stimulus, so the offer is read back at the next falling edge.
    if (stall_before && ren_valid != 0 && cyc - 1 >= lost_from && reg_image[0][0]) lost_cycles++;
    if (cyc >= 1 && cyc - 1 < LOG_CYCLES) lost_cum[cyc - 1] = lost_cycles;
    stall_before = (ren_stall === 1'b1);

    if (xcheck_core) check_known();
    if (ren_stall === 1'b1 && track) stall_cycles++;
    if (cyc >= quiet_from && cyc <= quiet_to && (iss_valid != 0 || lsu_std_valid))
      fail("an op issued while the core is in reset");
    if (cyc >= stall_from && cyc <= stall_to && ren_stall !== 1'b1)
      fail("ren_stall low while the core is in reset or waiting for its configuration");
    if (cyc == stall_low_at && ren_stall !== 1'b0)
      fail("ren_stall still high on the fourth clk edge after the core reset synchronizer released");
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

  // Offer ops in a cycle in which ren_stall is high, so that none transfers and none needs tracking
  function automatic void offer_stalled(logic [3:0] lanes);
    if (ren_stall !== 1'b1) fail("an offer meant for a stalled cycle found ren_stall low");
    ren_valid = lanes;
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
      if (knob_stall_offer > 0 && ren_stall === 1'b1 && chance(knob_stall_offer)) offer_stalled(4'(1 + urand(15)));
      if (cyc < LOG_CYCLES) acc_cum[cyc] = accepted_total;
      return;
    end
    if (flush_count < 3) maybe_flush();
    if (!flush_valid && !grp_held) begin
      case (gen_mode)
        GEN_RANDOM: build_random();
        GEN_WORKLOAD: build_workload();
        GEN_DIVIDE: build_divide();
        GEN_CHAINS: build_chains();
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

  // Count reg_clk edges after the register reset, then expect the configuration in the core
  // The simulator has no metastability, so every synchronizer captures on its first edge and the nominal
  // bound applies. The request rises on the third edge and ren_stall falls four clk edges later, which at
  // the func periods is before the fourth.
  always @(posedge reg_clk) begin
    if (reg_rst_n && $realtime > reg_release_ns * 1ns && reg_release_edges < 8) begin
      reg_release_edges++;
      if (reg_release_edges == 4 && config_due) begin
        if (ren_stall !== 1'b0)
          fail("ren_stall still high on the fourth reg_clk edge after the register reset ended");
        config_due = 1'b0;
        note("configuration arrived before the fourth reg_clk edge after the register reset");
      end
    end
  end

  // Check that reg_rdata changes only with an ack, or to zero in a register reset
  logic [31:0] rdata_before = 'x;

  always @(negedge reg_clk) begin
    if (xcheck_reg && reg_rdata !== rdata_before && reg_ack !== 1'b1) begin
      if (reg_rst_n && reg_release_edges > 3)
        fail($sformatf("reg_rdata changed from %h to %h without an ack", rdata_before, reg_rdata));
      if (reg_rdata !== '0)
        fail($sformatf("reg_rdata changed from %h to %h without an ack around a register reset", rdata_before,
                       reg_rdata));
    end
    if (xcheck_reg && reg_rst_n && reg_ack === 1'b1 && reg_write && reg_rdata !== '0)
      fail($sformatf("a write's ack carries reg_rdata %h", reg_rdata));

    // Expect no ack before the fourth reg_clk edge after the register reset
    if (xcheck_reg && reg_rst_n && reg_ack === 1'b1 && reg_release_edges < 4)
      fail($sformatf("reg_ack on reg_clk edge %0d after the register reset ended, before the fourth",
                     reg_release_edges));
    rdata_before = reg_rdata;
  end

  // Release the register reset and restart the edge count
  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_release_ns = $realtime / 1ns;
    reg_release_edges = 0;
  endtask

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

  function automatic void check_lost(logic [31:0] count, string what);
    if (int'(count) != lost_cycles)
      fail($sformatf("%s: stall-cycle counter 0x19 reads %0d, rename offered ops in %0d stalled cycles", what, count,
                     lost_cycles));
  endfunction

  // Take a snapshot while rename offers nothing in a stalled cycle, and check the stall-cycle counter
  // The snapshot edge is not known to the cycle, so an offer in a stalled cycle during the read makes it fail.
  task automatic expect_lost_cycles(string what);
    int ticket;
    int counted;
    idle(4);
    counted = lost_cycles;
    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
    ticket = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
    reg_wait_for(ticket);
    if (lost_cycles != counted) fail($sformatf("%s: rename offered ops in a stalled cycle during the snapshot", what));
    check_lost(ticket_data(ticket), what);
    note($sformatf("%s: stall-cycle counter %0d as expected", what, lost_cycles));
  endtask

  // Check a stall-cycle count taken in traffic against the reference log
  // The dispatch count of the same snapshot ends with the transfer of cycle c. A stall cycle reaches its counter
  // one cycle before a transfer does, so the count ends at one of the cycles from c + 1 to the next transfer.
  function automatic void check_lost_at(logic [31:0] count, int c, string what);
    int next = c + 1;
    if (c + 1 >= LOG_CYCLES) fail($sformatf("%s: the snapshot lies beyond the transfer log", what));
    while (next + 1 < LOG_CYCLES && next < cyc - 1 && acc_cum[next] == acc_cum[c]) next++;
    if (int'(count) < lost_cum[c + 1] || int'(count) > lost_cum[next])
      fail($sformatf("%s: stall-cycle counter 0x19 reads %0d, rename offered ops in %0d to %0d stalled cycles by then",
                     what, count, lost_cum[c + 1], lost_cum[next]));
  endfunction

  // Common phases

  task automatic start_up(int reg_extra);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    track = 1'b0;
    lost_from = NEVER;
    clear_tracking();
    image_reset();
    cfg_apply();
    idle(20);
    rst_n = 1'b1;
    lost_from = cyc + 2;
    stall_from = cyc + 1;
    stall_to = cyc + reg_extra + 2;
    idle(reg_extra);
    config_due = 1'b1;
    reg_reset_release();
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
    lost_from = NEVER;
    quiet_from = cyc + 4;
    quiet_to = NEVER;
    stall_from = cyc + 4;
    stall_to = NEVER;
  endtask

  // The synchronizer releases on the second clk edge and the core takes the waiting copy on the fifth,
  // so ren_stall falls on the sixth. The counters still reset on the second edge and count from the cycle after it.
  task automatic core_reset_end();
    rst_n = 1'b1;
    lost_from = cyc + 2;
    core_rst_hi_ns = $realtime / 1ns;
    quiet_to = cyc;
    stall_to = cyc + 5;
    stall_low_at = cyc + 6;
    track = 1'b1;
  endtask

  // Runs

  // Sustained full rate for throughput and power
  task automatic run_workload();
    logic [31:0] at_start [11];
    logic [31:0] at_end [11];
    int tickets_before [6];
    int tickets_after [6];
    int lost_before;
    int lost_after;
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
    lost_before = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
    win_lo = cyc + 1;
    win_hi = win_lo + window;
    $display("FIGURE workload_start_ns %0d", int'($realtime / 1ns));
    while (cyc < win_hi) step();
    $display("FIGURE workload_end_ns %0d", int'($realtime / 1ns));

    // Snapshot at the end, traffic still running
    void'(reg_post(1'b1, REG_SNAPSHOT, rand32()));
    for (int i = 0; i < 6; i++) tickets_after[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
    lost_after = reg_post(1'b0, REG_COUNT_BASE + 9, '0);
    reg_wait_for(lost_after);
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
    check_lost_at(ticket_data(lost_before), aligned_lo, "snapshot at the start of the window");
    check_lost_at(ticket_data(lost_after), aligned_hi, "snapshot at the end of the window");
    note($sformatf("stall-cycle counter %0d and %0d at the snapshots", ticket_data(lost_before),
                   ticket_data(lost_after)));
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
    for (int k = 0; k < 4; k++) begin
      gen_mode = GEN_RANDOM;
      idle(1000);
      note($sformatf("%0d accepted, %0d issued, %0d cancels, %0d stalled offers", accepted_total, issued_total,
                     cancel_total, lost_cycles));

      // Pause rename for a snapshot, with the traffic in flight
      gen_mode = GEN_IDLE;
      discard_group();
      expect_lost_cycles($sformatf("random traffic, pause %0d", k + 1));
    end
    drain(2000);
    begin
      logic [31:0] counts [11];
      read_counters(counts);
      if (int'(counts[0]) != accepted_total)
        fail($sformatf("dispatch counter %0d, %0d ops accepted", counts[0], accepted_total));
      check_lost(counts[9], "random traffic, drained");
    end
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
    // Delay late loads by up to 180 cycles, because their consumers are parked in the banks until the wakeup and
    // shorter waits no longer keep lane 0's pair full. Waits much past 200 cycles overrun the LSU ring.
    knob_late_max = 180;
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
    check_lost(counts[9], "lane 0 traffic");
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
    expect_lost_cycles("traffic on each lane");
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
      check_lost(frozen[9], "counting disabled");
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
      check_lost(frozen[9], "counting again");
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
    check_lost(counts[9], what);
  endtask

  // Core reset alone, in traffic and in a register access
  task automatic run_core_reset();
    logic [31:0] counts [11];
    logic [31:0] kept;
    logic [31:0] data;
    int snapshot;
    int pending;
    int withheld;
    int first;

    // Offer ops in half the cycles of the resets and the configuration waits
    knob_stall_offer = 50;
    start_up(300);
    note("ren_stall stayed high while the register domain was held in reset");

    // Non-default latencies, as software would leave them
    reg_image[2] = {3'b0, 5'd17, 3'b0, 5'd11, 3'b0, 5'd23, 3'b0, 5'd9};
    reg_image[3] = {3'b0, 5'd3, 3'b0, 5'd9, 3'b0, 5'd7, 3'b0, 5'd5};
    reg_image[4] = {3'b0, 5'd11, 3'b0, 5'd6, 3'b0, 5'd4, 3'b0, 5'd13};
    program_image();
    init_tags();
    read_counters(counts);
    check_counters(counts, "after the configuration wait");
    note($sformatf("%0d stalled offers counted in the configuration wait", counts[9]));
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
    check_lost(counts[9], "after the reset");
    note("counters restarted from zero with the core");

    // Read the last snapshot again after a core reset, then take a new one
    reg_read_wait(REG_COUNT_BASE, kept);
    if (kept != counts[0]) fail($sformatf("dispatch counter reads %0d, the last snapshot holds %0d", kept, counts[0]));
    core_reset_begin();
    idle(40);
    core_reset_end();
    while (ren_stall !== 1'b0) step();
    reg_read_wait(REG_COUNT_BASE, data);
    if (data != kept)
      fail($sformatf("dispatch counter reads %0d after the core reset and before a snapshot, the last snapshot held %0d",
                     data, kept));
    init_tags();
    read_counters(counts);
    if (int'(counts[0]) != accepted_total)
      fail($sformatf("dispatch counter %0d in the first snapshot after the reset, %0d ops accepted since", counts[0],
                     accepted_total));
    for (int p = 0; p < 4; p++)
      if (int'(counts[2 + p]) != issued_port[p])
        fail($sformatf("issue counter of port %0d reads %0d in the first snapshot after the reset, %0d issued since",
                       p, counts[2 + p], issued_port[p]));
    check_lost(counts[9], "first snapshot after the reset");
    note($sformatf("snapshot of %0d dispatches kept through the core reset, %0d counted since", kept, counts[0]));

    // Offer ops in the first cycle after a core reset and in the last cycle of the configuration wait
    // The core is still in reset in the first of these cycles, so only the second offer counts.
    knob_stall_offer = 0;
    gen_mode = GEN_IDLE;
    core_reset_begin();
    idle(40);
    core_reset_end();
    step();
    offer_stalled(4'b0001);
    idle(4);
    offer_stalled(4'b1000);
    expect_lost_cycles("offers in the first and last stalled cycles after a core reset");
    if (lost_cycles != 1) fail($sformatf("the reference counted %0d of the two offers after the reset", lost_cycles));
  endtask

  // Register reset alone while the core runs
  task automatic run_reg_reset();
    logic [31:0] counts [11];
    int issued_before;
    int first;
    int zeros [11];
    start_up(0);
    reg_image[4] = {3'b0, 5'd3, 3'b0, 5'd9, 3'b0, 5'd12, 3'b0, 5'd8};
    reg_image[2] = {3'b0, 5'd28, 3'b0, 5'd10, 3'b0, 5'd20, 3'b0, 5'd12};
    program_image();
    init_tags();

    // Take a snapshot that holds counts before the reset
    read_counters(counts);
    if (counts[0] == 0 || int'(counts[0]) != accepted_total)
      fail($sformatf("dispatch counter %0d before the register reset, %0d ops accepted", counts[0], accepted_total));

    // Run traffic of every class on the written latencies
    knob_rate = 80;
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
    reg_reset_release();
    reg_rst_hi_ns = $realtime / 1ns;
    first = reg_post(1'b0, REG_CLASS_LAT1, '0);
    for (int i = 0; i < 11; i++) zeros[i] = reg_post(1'b0, REG_COUNT_BASE + i, '0);
    reg_wait_for(first);
    note($sformatf("first access after the register reset acknowledged on reg_clk edge %0d", reg_release_edges));
    if (ticket_data(first) != reg_image[4])
      fail($sformatf("first access after the register reset read %h, not the value %h written before it",
                     ticket_data(first), reg_image[4]));
    reg_wait_for(zeros[10]);
    for (int i = 0; i < 11; i++)
      if (ticket_data(zeros[i]) != 0)
        fail($sformatf("counter 0x%02h reads %0d after the register reset, before any snapshot", REG_COUNT_BASE + i,
                       ticket_data(zeros[i])));
    note("register reset done, core kept issuing, configuration kept and counters read zero");
    idle(200);
    drain(1500);
    settle_config();
    for (int addr = 0; addr < 5; addr++) reg_expect(addr, reg_image[addr], "after register reset");
    reg_expect(REG_COUNT_BASE, '0, "dispatch counter before the first snapshot after the register reset");

    // Check that the first snapshot after the reset holds the counts since the core reset
    read_counters(counts);
    if (int'(counts[0]) != accepted_total)
      fail($sformatf("dispatch counter %0d after the register reset, %0d ops accepted", counts[0], accepted_total));
    for (int p = 0; p < 4; p++)
      if (int'(counts[2 + p]) != issued_port[p])
        fail($sformatf("issue counter of port %0d reads %0d after the register reset, %0d issued", p, counts[2 + p],
                       issued_port[p]));
    note("first snapshot after the register reset holds the counts");

    // The core still uses the written values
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

    // Name a producer in an ignored source field
    // The producer is an older lane of the same group or any lane of the group one or two cycles ahead. The
    // consumer's valid sources are long ready, so it must be picked at the earliest cycle, as if the field were empty.
    for (int distance = 0; distance < 3; distance++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int field = 0; field < 3; field++) begin
          for (int source_lane = 0; source_lane < 4; source_lane++) begin
            int base = cyc + 4;
            int producer;
            int consumer;
            int valid [3] = '{SRC_POOL, SRC_POOL, SRC_POOL};
            if (distance == 0 && source_lane >= lane) continue;
            scr_count = 0;
            scr_next = 0;
            producer = script_add(base, source_lane, 0, urand(4), 5, SRC_POOL, SRC_POOL, SRC_NONE, 1'b1);
            valid[field] = SRC_NONE;
            consumer = script_add(base + distance, lane, 1, urand(4), 1, valid[0], valid[1], valid[2], 1'b1);
            scr_field[consumer][field] = producer;
            run_script();
            idle(12);
          end
        end
      end
    end
    drain(600);
    note("producers named in ignored source fields left their consumers' predictions alone");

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

    // Promote the oldest due entry of a bank, and the four oldest offers
    // Lane 0 alternates between banks 0 and 1, so bank 1 holds P, Q and R in age order. Q comes due one cycle
    // before P and R, and P must then go ahead of R. Then eight consumers of one op come due together, one in
    // each bank, and the four older ones, one in each bank pair, must all be granted in that cycle.
    reg_image[3] = {3'b0, 5'd5, 3'b0, 5'd4, 3'b0, 5'd3, 3'b0, 5'd6};
    program_image();
    for (int n = 0; n < 4; n++) begin
      int kinds [4] = '{0, 0, 1, 3};
      int base = cyc + 4;
      int first;
      int second;
      int oldest;
      scr_count = 0;
      scr_next = 0;
      first = script_add(base, 0, 0, 0, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1);
      oldest = script_add(base + 1, 0, 0, 0, 2, first, SRC_NONE, SRC_NONE, 1'b0);
      scr_slack[oldest] = 0;
      second = script_add(base + 2, 0, 0, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1);
      void'(script_add(base + 3, 0, 1, 0, 2, second, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 4, 0, 1, 0, 2, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
      void'(script_add(base + 5, 0, 1, 0, 2, first, SRC_NONE, SRC_NONE, 1'b0));
      run_script();
      idle(40);

      // Grant the older four of eight due offers at once, and the younger four a cycle later
      base = cyc + 4;
      first = script_add(base, 0, 0, 0, 0, SRC_POOL, SRC_NONE, SRC_NONE, 1'b1);
      for (int i = 0; i < 8; i++) begin
        int k = script_add(base + 1 + i / 4, i % 4, kinds[(i + n) % 4], urand(4), 2, first, SRC_NONE, SRC_NONE,
                           1'b0);
        scr_slack[k] = i / 4;
      end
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
    run_stall_edges();
  endtask

  // Write every register from every dispatch lane and read it back from the table
  // Each FMA writes its register with latency 12 and a store data op reads it three groups later, past the D3 and
  // D4 bypass, so the store's prediction comes from the stamp that the table took. The second pass starts 64 cycles
  // later in the 128-cycle stamp range, so each write is checked at two points of the wrap.
  task automatic run_table_lanes();
    int checked = exact_ops;
    int first;
    start_up(0);
    reg_image[3] = {3'b0, 5'd12, 3'b0, 5'd12, 3'b0, 5'd12, 3'b0, 5'd12};
    program_image();
    gen_mode = GEN_SCRIPT;
    first = cyc;
    for (int pass = 0; pass < 2; pass++) begin
      while ((cyc - first) % 128 != 64 * pass) step();
      for (int round = 0; round < 128; round++) begin
        int base = cyc + 4;
        int producers [4];
        int want [8];
        scr_count = 0;
        scr_next = 0;

        // Build the script in offer order, one writer a cycle
        for (int lane = 0; lane < 3; lane++)
          producers[lane] = script_add(base + lane, lane, 0, urand(4), 0, SRC_NONE, SRC_NONE, SRC_NONE, 1'b1);
        void'(script_add(base + 3, 0, 3, 0, 0, producers[0], SRC_NONE, SRC_NONE, 1'b1));
        producers[3] = script_add(base + 3, 3, 0, urand(4), 0, SRC_NONE, SRC_NONE, SRC_NONE, 1'b1);
        for (int lane = 1; lane < 4; lane++)
          void'(script_add(base + lane + 3, lane, 3, 0, 0, producers[lane], SRC_NONE, SRC_NONE, 1'b1));
        for (int k = 0; k < 8; k++) want[k] = -1;
        for (int lane = 0; lane < 4; lane++) want[producers[lane]] = 4 * (round % 32) + (lane + round / 32) % 4;

        // Offer each writer with its register as the only free destination
        for (int k = 0; k < scr_count; k++) begin
          for (int n = k; n < scr_count; n++)
            if (want[n] >= 0) begin
              knob_dst_lo = want[n];
              knob_dst_hi = want[n];
              break;
            end
          while (scr_next <= k) begin
            step();
            if (cyc - base > 200) fail($sformatf("script op %0d was never offered", k));
          end
        end
      end
      note($sformatf("table pass %0d offered", pass));
    end
    knob_dst_lo = 0;
    knob_dst_hi = 127;
    drain(600);
    if (exact_ops - checked != 2048)
      fail($sformatf("%0d of 2048 table writers and readers picked with a prediction check", exact_ops - checked));
    note("every register written from every lane was read back at its predicted cycle");
  endtask

  // Offer ops at the edges of a stall in which lane 0's bank pair is full
  // The consumers of a load that wakes 240 cycles after it transfers hold their entries, so ren_stall stays high
  // until the load wakes. That leaves room for two snapshots in the stall.
  task automatic run_stall_edges();
    logic [3:0] lanes [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110};
    int late;
    int start;
    int rise;
    int appear;
    int fall;
    int base;
    int transferred = 0;
    int last_accept = -1;
    expect_lost_cycles("before the stall");
    base = lost_cycles;

    // Send the load, then its consumers on lane 0, one a cycle, until the stall rises
    gen_mode = GEN_SCRIPT;
    scr_count = 0;
    scr_next = 0;
    late = script_load(cyc + 1, 0, 240, 0, 0);
    start = cyc;
    while (ren_stall !== 1'b1) begin
      int accepted = accepted_total;
      if (scr_next == scr_count) void'(script_add(cyc + 1, 0, 0, urand(4), 0, late, SRC_NONE, SRC_NONE, 1'b0));
      step();
      if (accepted_total != accepted) begin
        last_accept = cyc;
        transferred++;
      end
      if (cyc - start > 200) fail("lane 0's bank pair never filled behind the late load");
    end
    rise = cyc;
    note($sformatf("ren_stall rose in cycle %0d, with the load and %0d consumers transferred", rise, transferred - 1));
    if (last_accept != rise - 1 || !grp_held || ren_valid != 4'b0001)
      fail("the stall rose without an op transferred in the cycle before it and offered in its first cycle");

    // Withdraw the op after the first stalled cycle, and offer nothing during the snapshot
    discard_group();
    expect_lost_cycles("an op offered only in the first stalled cycle, then a stall without offers");
    if (lost_cycles != base + 1)
      fail($sformatf("the reference counted %0d stalled offers instead of one", lost_cycles - base));

    // Offer ops on each lane in turn in mid-stall, then withdraw them
    foreach (lanes[i]) begin
      step();
      offer_stalled(lanes[i]);
    end
    expect_lost_cycles("ops that appear and are withdrawn in mid-stall");
    if (lost_cycles != base + 6)
      fail($sformatf("the reference counted %0d stalled offers instead of six", lost_cycles - base));

    // Offer an op in mid-stall and hold it until the stall falls
    void'(script_add(cyc + 1, 3, 1, 0, 1, SRC_POOL, SRC_NONE, SRC_NONE, 1'b0));
    step();
    appear = cyc;
    if (ren_stall !== 1'b1 || !grp_held || ren_valid != 4'b1000) fail("the stall ended before the last offer in it");
    while (grp_held) begin
      step();
      if (cyc - appear > 600) fail("the stall never fell after the late load woke");
    end
    fall = cyc;
    note($sformatf("ren_stall fell in cycle %0d, and the op offered since cycle %0d transferred in it", fall, appear));
    expect_lost_cycles("an op held until the stall fell");
    if (lost_cycles != base + 6 + fall - appear)
      fail($sformatf("the reference counted %0d stalled offers of the held op instead of %0d", lost_cycles - base - 6,
                     fall - appear));
    drain(1000);
  endtask

  // Dependent FMA chains with rename running ahead, one chain a cycle and four chains every third cycle
  // Every latency is 4, so one chain allows a pick every fourth cycle and four chains a pick a cycle.
  task automatic run_throughput();
    string names [2] = '{"one_chain", "four_chains"};
    int bars [2] = '{675, 2700};
    int picks [2];
    string faults = "";
    start_up(0);
    reg_image[3] = 32'h0404_0404;
    reg_image[4] = 32'h0404_0404;
    program_image();
    note($sformatf("window depth %0d", WINDOW_DEPTH));
    for (int k = 0; k < 2; k++) begin
      chain_lanes = (k == 0) ? 1 : 4;
      chain_period = (k == 0) ? 1 : 3;
      for (int l = 0; l < 4; l++) chain_tail[l] = -1;
      chain_offer = -1;
      chain_first = -1;
      win_issues = 0;
      gen_mode = GEN_CHAINS;

      // Count picks from cycle 1000 to 4000 after the first offer, two cycles before they reach iss_
      while (chain_first < 0) step();
      win_lo = chain_first + 1002;
      win_hi = chain_first + 4002;
      while (cyc < win_hi) step();
      gen_mode = GEN_IDLE;
      discard_group();
      for (int l = 0; l < 4; l++) if (chain_tail[l] >= 0) drop_source(chain_tail[l]);
      picks[k] = win_issues;
      $display("FIGURE picks_%s %0d", names[k], picks[k]);
      note($sformatf("%s: %0d picks in cycles %0d to %0d, at least %0d needed", names[k], picks[k], win_lo - 2,
                     win_hi - 3, bars[k]));
      if (picks[k] < bars[k])
        faults = {faults, $sformatf(" %s %0d picks, below %0d;", names[k], picks[k], bars[k])};
      drain(6000);
    end
    if (faults != "")
      fail({$sformatf("dependent FMA chains at window depth %0d:", WINDOW_DEPTH), faults.substr(0, faults.len() - 2)});
  endtask

  // One period of the missed-load traffic, scripted for cycle at; returns the number of ops that are picked
  // Load L leads in lane 0 and twelve FMAs that read its destination follow, then an add, a store data and an
  // FMA, then 68 groups of an FMA, an add and a store data in random lanes. These ops read only registers of the
  // pool, which are long written, and take random formats and latency classes. L is woken in a + wake, a being
  // its transfer cycle. When misses is 1, that wakeup is cancelled two cycles later and L is woken again data
  // cycles after the cancel.
  function automatic int missed_loads_period(int at, int wake, int misses, int data, output int groups);
    int load;
    int fmas = 0;
    int adds = 0;
    int stores = 0;
    scr_count = 0;
    scr_next = 0;
    load = script_load(at, 0, wake, misses, data - 1);
    for (int i = 0; i < 15; i++) begin
      int cls = (i < 12) ? 0 : (i == 12) ? 1 : (i == 13) ? 3 : 0;
      bit [2:0] want = sources_of(cls);
      void'(script_add(at, (i + 1) % 4, cls, urand(4), urand(8),
                       (i < 12) ? load : want[0] ? SRC_POOL : SRC_NONE, want[1] ? SRC_POOL : SRC_NONE,
                       want[2] ? SRC_POOL : SRC_NONE, 1'b0));
    end
    for (groups = 4; groups < 72; groups++) begin
      int kinds [3] = '{0, 1, 3};
      int skipped = urand(4);
      for (int i = 2; i > 0; i--) begin
        int j = urand(i + 1);
        int keep = kinds[i];
        kinds[i] = kinds[j];
        kinds[j] = keep;
      end

      // Three lanes of four: each group starts at lane 0 or 1 and ends at lane 2 or 3, so it never joins the last
      for (int lane = 0; lane < 4; lane++) begin
        int cls;
        bit [2:0] want;
        if (lane == skipped) continue;
        cls = kinds[lane - (lane > skipped)];
        want = sources_of(cls);
        void'(script_add(at, lane, cls, urand(4), urand(8), want[0] ? SRC_POOL : SRC_NONE,
                         want[1] ? SRC_POOL : SRC_NONE, want[2] ? SRC_POOL : SRC_NONE, 1'b0));
      end
    end
    for (int k = 0; k < scr_count; k++)
      case (scr_cls[k])
        0: fmas++;
        1: adds++;
        3: stores++;
        default: ;
      endcase

    // The ports take every op of a period within it
    if (fmas > 2 * groups || adds > groups || stores > groups)
      fail($sformatf("missed-load period of %0d groups holds %0d FMAs, %0d adds and %0d store data", groups, fmas, adds,
                     stores));
    return fmas + adds + stores;
  endfunction

  // Consumers of a late or missed load, beside independent traffic that the ports take in full
  // Rename offers a group a cycle while it has registers, so the dependencies allow every op of a period to be
  // picked in the period's cycles. Picks are counted in cycles 1000 to 4000 after the first offer and must reach
  // 90% of that rate, at every window depth.
  task automatic run_missed_loads(string name, logic [31:0] latencies, int wake, int misses, int data);
    int first = -1;
    int picks_per_period = 0;
    int groups = 0;
    int periods = 0;
    int cancels;
    int allowed;
    int bar;
    int picks;
    start_up(0);
    reg_image[1] = latencies;
    program_image();
    note($sformatf("load_hit %0d, load_miss %0d", cfg_load_hit, reg_image[1][13:8]));
    if (misses > 0)
      note($sformatf("loads woken %0d cycles after transfer, cancelled 2 cycles later and woken again %0d later",
                     wake, data));
    else
      note($sformatf("loads woken once, %0d cycles after transfer", wake));
    note($sformatf("window depth %0d", WINDOW_DEPTH));
    init_tags();
    knob_pool_lo = 0;
    knob_pool_hi = 31;
    knob_dst_lo = 32;
    knob_dst_hi = 127;
    win_lo = NEVER;
    win_hi = NEVER;
    win_issues = 0;
    scr_count = 0;
    scr_next = 0;
    scr_wait = 1'b1;
    cancels = cancel_total;
    gen_mode = GEN_SCRIPT;
    while (cyc < win_hi) begin
      if (scr_next == scr_count && !grp_held) begin
        picks_per_period = missed_loads_period(cyc + 1, wake, misses, data, groups);
        periods++;
      end
      step();

      // Count picks from cycle 1000 to 4000 after the first offer, two cycles before they reach iss_
      if (first < 0 && scr_next > 0) begin
        first = cyc;
        win_lo = first + 1002;
        win_hi = first + 4002;
      end
      if (first < 0 && cyc - scr_cycle[0] > 1000) fail($sformatf("no %s group was offered in 1000 cycles", name));
      if (first >= 0 && (cyc - first) % 1000 == 0)
        note($sformatf("%0d periods begun, %0d accepted, %0d issued, %0d cancels", periods, accepted_total,
                       issued_total, cancel_total));
    end
    gen_mode = GEN_IDLE;
    discard_group();
    scr_wait = 1'b0;
    scr_count = 0;
    scr_next = 0;
    picks = win_issues;

    // The rate that the dependencies allow: a period's picks in its cycles, one group a cycle
    allowed = (3000 * picks_per_period + groups / 2) / groups;
    bar = (9 * allowed + 9) / 10;
    $display("FIGURE picks_%s %0d", name, picks);
    note($sformatf("%s: %0d picks in cycles %0d to %0d, the dependencies allow %0d, at least %0d needed",
                   name, picks, win_lo - 2, win_hi - 3, allowed, bar));
    drain(4000);

    // Each load but perhaps the last one offered was transferred and woken, and cancelled once if it misses
    cancels = cancel_total - cancels;
    note($sformatf("%0d periods begun, %0d loads cancelled", periods, cancels));
    if (cancels < misses * (periods - 1) || cancels > misses * periods)
      fail($sformatf("%0d loads cancelled in %0d %s periods, where each load is cancelled %0d times", cancels,
                     periods, name, misses));
    if (picks < bar)
      fail($sformatf("%s at window depth %0d: %0d picks, below %0d, which is 90%% of the %0d allowed",
                     name, WINDOW_DEPTH, picks, bar, allowed));
  endtask

  // Script an FMA of one latency class whose source 0 is script op producer, or the pool when that is SRC_NONE
  function automatic int late_fma(int at, int lane, int lclass, int producer);
    bit [2:0] want = sources_of(int'(CLASS_FMA));
    int source = (producer >= 0) ? producer : want[0] ? SRC_POOL : SRC_NONE;
    return script_add(at, lane, int'(CLASS_FMA), urand(4), lclass, source, want[1] ? SRC_POOL : SRC_NONE,
                      want[2] ? SRC_POOL : SRC_NONE, 1'b0);
  endfunction

  // One period of the late-FMA traffic, scripted for cycle at
  // FMAs A, B and C (latency classes 5, 6 and 2) form a chain in one group, store data S reads B alone in the next
  // group, and FMA D (class 2) reads C alone in the group after that. A reads only the pool, so each chain starts
  // afresh. The first period opens with a D that reads only the pool.
  function automatic void late_fmas_period(int at, bit lead);
    int a;
    int b;
    int c;
    scr_count = 0;
    scr_next = 0;
    if (lead) void'(late_fma(at, 0, 2, SRC_NONE));
    a = late_fma(at, 0, 5, SRC_NONE);
    b = late_fma(at, 1, 6, a);
    c = late_fma(at, 2, 2, b);
    void'(script_add(at, 0, int'(CLASS_STD), urand(4), 0, b, SRC_NONE, SRC_NONE, 1'b0));
    void'(late_fma(at, 0, 2, c));
  endfunction

  // FMA chains of long latency that rename sends far ahead of their picks, at the reset latencies
  // A chain takes 33 cycles from the pick of A to that of D and keeps fewer than 80 ages in flight, so the
  // dependencies and ports let every op be picked at the rate that rename offers it. Picks are counted in cycles
  // 1000 to 4000 after the first offer and must reach 90% of that rate, at every window depth.
  task automatic run_late_fmas();
    int first = -1;
    int periods = 0;
    int allowed;
    int bar;
    int picks;
    logic [31:0] earlier [11];
    logic [31:0] later [11];
    start_up(0);
    note($sformatf("window depth %0d", WINDOW_DEPTH));
    init_tags();
    knob_pool_lo = 0;
    knob_pool_hi = 31;
    knob_dst_lo = 32;
    knob_dst_hi = 127;
    read_counters(earlier);
    win_lo = NEVER;
    win_hi = NEVER;
    win_issues = 0;
    scr_count = 0;
    scr_next = 0;
    scr_wait = 1'b1;
    gen_mode = GEN_SCRIPT;
    while (cyc < win_hi) begin
      if (scr_next == scr_count && !grp_held) begin
        late_fmas_period(cyc + 1, periods == 0);
        periods++;
      end
      step();

      // Count picks from cycle 1000 to 4000 after the first offer, two cycles before they reach iss_
      if (first < 0 && scr_next > 0) begin
        first = cyc;
        win_lo = first + 1002;
        win_hi = first + 4002;
      end
      if (first < 0 && cyc - scr_cycle[0] > 1000) fail("no late-FMA group was offered in 1000 cycles");
      if (first >= 0 && (cyc - first) % 1000 == 0)
        note($sformatf("%0d periods begun, %0d accepted, %0d issued", periods, accepted_total, issued_total));
    end
    gen_mode = GEN_IDLE;
    discard_group();
    scr_wait = 1'b0;
    scr_count = 0;
    scr_next = 0;
    picks = win_issues;

    // Rename offers five ops in three cycles, so the dependencies allow 5000 picks and the bar is 90% of them
    allowed = 3000 * 5 / 3;
    bar = 9 * allowed / 10;
    $display("FIGURE picks_late_fmas %0d", picks);
    note($sformatf("late_fmas: %0d picks in cycles %0d to %0d, the dependencies allow %0d, at least %0d needed",
                   picks, win_lo - 2, win_hi - 3, allowed, bar));
    drain(4000);

    // Report refiles, stall cycles and window-full cycles over the run
    read_counters(later);
    note($sformatf("%0d periods begun, %0d refiles, %0d stall cycles, %0d window-full cycles", periods,
                   later[7] - earlier[7], later[9] - earlier[9], later[10] - earlier[10]));
    if (picks < bar)
      fail($sformatf("late FMAs at window depth %0d: %0d picks, below %0d, which is 90%% of the %0d allowed",
                     WINDOW_DEPTH, picks, bar, allowed));
  endtask

  // Fill the window with consumers of two late loads, then flush D while it waits in P2 or P3 beside A
  // Loads L1 and L2 are sent with WINDOW_DEPTH - 1 consumers on lanes 0, 1 and 3, one of L2 and the others of L1.
  // The last consumer of L1 follows alone on lane 2 and takes the last slot. A (lane 1) and the younger D (lane
  // dropped) transfer in cycle t and come due in t + 5. L2 wakes in t + wake, which frees one slot, and the flush
  // with A's age is raised in t + flush. A must be picked in t + pick. L2 wakes before P3 has held for three cycles,
  // so the window escape frees no slot first. A in P3 is written as soon as the slot of its rank is free, while D
  // still holds above it.
  task automatic p3_case(string what, int dropped, int wake, int flush, int pick, inout string faults);
    int base = cyc + 4;
    int last = base + 2 + (WINDOW_DEPTH + 1) / 3;
    int at = last + 2;
    int first;
    int second;
    int kept;
    int picked;
    scr_count = 0;
    scr_next = 0;
    first = script_load(base, 0, at + 130 - base, 0, 0);
    second = script_load(base, 1, at + wake - base, 0, 0);
    for (int i = 0; i < WINDOW_DEPTH - 1; i++) begin
      int lanes [3] = '{0, 1, 3};
      void'(script_add(base + 1 + i / 3, lanes[i % 3], (i % 2 == 0) ? 1 : 3, 0, 0, (i == 0) ? second : first,
                       SRC_NONE, SRC_NONE, 1'b0));
    end
    void'(script_add(last, 2, 1, 0, 0, first, SRC_NONE, SRC_NONE, 1'b0));
    kept = script_add(at, 1, 0, 0, 0, SRC_NONE, SRC_NONE, SRC_NONE, 1'b0);
    void'(script_add(at, dropped, 0, 0, 0, SRC_NONE, SRC_NONE, SRC_NONE, 1'b0));
    run_script();
    if (op_accept[scr_age[kept]] != at) fail($sformatf("%s: A transferred in cycle %0d, not %0d", what,
                                                       op_accept[scr_age[kept]], at));

    // Raise the flush, then wait for A
    while (cyc < at + flush - 1) step();
    force_flush = scr_age[kept];
    while (op_live[scr_age[kept]] && cyc <= at + pick + 102) step();
    picked = op_issue[scr_age[kept]] - 2;
    if (op_live[scr_age[kept]]) begin
      note($sformatf("%s: A (age %0d) not picked in the 100 cycles after cycle %0d", what, scr_age[kept], at + pick));
      faults = {faults, $sformatf(" %s: A not picked in cycle %0d;", what, at + pick)};
    end else if (picked != at + pick) begin
      note($sformatf("%s: A (age %0d) picked in cycle %0d, expected %0d", what, scr_age[kept], picked, at + pick));
      faults = {faults, $sformatf(" %s: A picked in cycle %0d, not %0d;", what, picked, at + pick)};
    end else begin
      note($sformatf("%s: A (age %0d) picked in cycle %0d", what, scr_age[kept], picked));
    end
    drain(1000);
  endtask

  // A P3 lane beside a lane that a flush drops in P2 or P3
  task automatic run_p3_lanes();
    string faults = "";
    start_up(0);
    reg_image[0] = 32'h1;
    program_image();
    gen_mode = GEN_SCRIPT;
    p3_case("flush in P3", 2, 8, 9, 11, faults);
    p3_case("flush in P2", 3, 4, 5, 8, faults);
    if (faults != "") fail({"P3 lane after a dropped lane:", faults.substr(0, faults.len() - 2)});
  endtask

  // A consumer tree behind a load that misses under P in I, with CTRL bit 1 clear
  // X wakes 7 cycles after it transfers, P is picked the next cycle and refiled by the cancel, and X wakes again
  // 52 cycles after its first wakeup. P's sixteen consumers fill the window and hold P3 in between.
  task automatic run_escape_off();
    int kinds [3] = '{3, 1, 0};
    int consumers [16];
    int base;
    int load;
    int producer;
    int woken;
    int issued;
    int progress;
    start_up(0);
    reg_image[0] = 32'h1;
    program_image();
    gen_mode = GEN_SCRIPT;
    scr_count = 0;
    scr_next = 0;
    base = cyc + 4;
    load = script_load(base, 0, 7, 1, 49);
    producer = script_add(base, 1, 0, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0);
    for (int i = 0; i < 16; i++)
      consumers[i] = script_add(base + 1 + i / 4, i % 4, kinds[i % 3], urand(4), 0, producer, SRC_NONE, SRC_NONE,
                                1'b0);
    run_script();
    woken = base + 59;

    // Expect issues to go on after the second wakeup
    while (cyc < woken) step();
    issued = issued_total;
    progress = cyc;
    while (op_live[scr_age[producer]] || live_ops > 0) begin
      step();
      if (issued_total != issued) begin
        issued = issued_total;
        progress = cyc;
      end
      if (cyc - progress >= 400)
        fail($sformatf("no op issued in the 400 cycles after cycle %0d, %0d ops in flight, X woken again in cycle %0d",
                       progress, live_ops, woken));
    end
    if (op_issue[scr_age[producer]] - 2 <= woken) fail("P was picked before X woke again");
    for (int i = 0; i < 16; i++)
      if (op_issue[scr_age[consumers[i]]] <= op_issue[scr_age[producer]])
        fail($sformatf("consumer age %0d issued in cycle %0d, P in cycle %0d", scr_age[consumers[i]],
                       op_issue[scr_age[consumers[i]]], op_issue[scr_age[producer]]));
    note($sformatf("P picked in cycle %0d, its consumers by cycle %0d", op_issue[scr_age[producer]] - 2, cyc - 2));
    drain(600);
  endtask

  // Wait for the latest allowed pick, then check that every consumer was picked by then
  task automatic expect_picks(string what, int load, int woken, int first, int count, int last);
    int latest = -1;
    while (cyc < last + 2) step();
    if (tag_ready[scr_dst[load]][tag_gen[scr_dst[load]] % 4] != woken + 1)
      fail($sformatf("%s: L (tag %0d) was not woken in cycle %0d", what, scr_dst[load], woken));
    for (int k = first; k < first + count; k++) begin
      int age = scr_age[k];
      if (op_live[age])
        fail($sformatf("%s: consumer age %0d not picked by cycle %0d, L woken in cycle %0d", what, age, last,
                       woken));
      latest = max2(latest, op_issue[age] - 2);
    end
    note($sformatf("%s: L woken in cycle %0d, its %0d consumers picked by cycle %0d", what, woken, count, latest));
  endtask

  // Consumers parked for one load, brought back by that load's wakeup alone
  // No other register is woken while they are parked, so an unpark that follows the wrong register leaves them in
  // the NRB. A parked op is picked six cycles after the load's wakeup, one cycle later for each group of four
  // parked ops ahead of it, and two cycles of margin are allowed on top.
  task automatic run_park_wake();
    int kinds [4] = '{0, 1, 0, 3};
    int base;
    int load;
    int other;
    int first;
    int count;
    int woken;
    logic [31:0] earlier [11];
    logic [31:0] later [11];
    start_up(0);
    gen_mode = GEN_SCRIPT;
    read_counters(earlier);

    // Cancel L with two consumers in P3 and two in P2, and send its data 40 cycles after the cancel
    scr_count = 0;
    scr_next = 0;
    base = cyc + 4;
    load = script_load(base, 0, 2 + cfg_load_hit, 1, 39);
    first = scr_count;
    count = 4;
    for (int i = 0; i < count; i++)
      void'(script_add(base + 1 + i / 2, i % 2, kinds[i], urand(4), kinds[i] == 1, load, SRC_NONE, SRC_NONE,
                       1'b0));
    run_script();
    for (int k = first; k < first + count; k++)
      if (op_accept[scr_age[k]] != scr_cycle[k])
        fail($sformatf("consumer age %0d transferred in cycle %0d, not %0d", scr_age[k], op_accept[scr_age[k]],
                       scr_cycle[k]));
    woken = base + 2 + cfg_load_hit + 3 + 39;
    expect_picks("cancelled load", load, woken, first, count, woken + 6 + 2);
    drain(600);

    // Check that the four were parked, not hit in the window
    read_counters(later);
    if (later[6] != earlier[6] || later[7] - earlier[7] != count)
      fail($sformatf("cancelled load: %0d ops hit by the cancel and %0d refiled, expected none and %0d",
                     later[6] - earlier[6], later[7] - earlier[7], count));

    // Park a consumer of L in window entry 0 while three ops of M are refiled from I on refile ports 0 to 2
    // M is woken two cycles after L, so its consumers in the same group are picked at once and its cancel hits them
    // in I just as L's consumer is parked, which leaves refile port 3 to that consumer. M's data comes before its
    // consumers return, so no op is ever parked for M.
    earlier = later;
    scr_count = 0;
    scr_next = 0;
    base = cyc + 4;
    load = script_load(base, 0, 2 + cfg_load_hit, 1, 39);
    other = script_load(base, 1, 4 + cfg_load_hit, 1, 7);
    first = script_add(base + 1, 0, 3, 0, 0, load, SRC_NONE, SRC_NONE, 1'b0);
    for (int lane = 1; lane < 4; lane++)
      void'(script_add(base + 1, lane, lane / 3, urand(4), lane / 3, other, SRC_NONE, SRC_NONE, 1'b0));
    run_script();
    woken = base + 2 + cfg_load_hit + 3 + 39;
    expect_picks("parked beside refiles from I", load, woken, first, 1, woken + 6 + 2);
    drain(600);
    read_counters(later);
    if (later[6] - earlier[6] != 3 || later[7] - earlier[7] != 4)
      fail($sformatf("parked beside refiles from I: %0d ops hit by a cancel and %0d refiled, expected 3 and 4",
                     later[6] - earlier[6], later[7] - earlier[7]));

    // Wake L once, 60 cycles after it transfers, behind four more consumers than the window holds
    // The last four find the window full and hold P3, so the whole window is parked and they take its place.
    earlier = later;
    scr_count = 0;
    scr_next = 0;
    base = cyc + 4;
    load = script_load(base, 0, 60, 0, 0);
    first = scr_count;
    count = WINDOW_DEPTH + 4;
    for (int i = 0; i < count; i++)
      void'(script_add(base + 1 + i / 4, i % 4, kinds[i % 4], urand(4), kinds[i % 4] == 1, load, SRC_NONE,
                       SRC_NONE, 1'b0));
    run_script();
    woken = base + 60;
    expect_picks("late load", load, woken, first, count, woken + 6 + WINDOW_DEPTH / 4 - 1 + 2);
    drain(600);

    // Check that P3 held and the window was parked
    read_counters(later);
    note($sformatf("late load: %0d consumers refiled", later[7] - earlier[7]));
    if (later[6] != earlier[6] || later[7] - earlier[7] != WINDOW_DEPTH)
      fail($sformatf("late load: %0d ops hit by a cancel and %0d refiled, expected none and %0d",
                     later[6] - earlier[6], later[7] - earlier[7], WINDOW_DEPTH));
  endtask

  // Window entries hit by a cancel, refiled at the load-miss stamp
  // Six adds that read L wait in the window on port 2, and L is woken eight cycles after its hit time, cancelled,
  // and woken again three cycles after the cancel. Port 2 picks one add a cycle, so the oldest is in I at the
  // cancel, the next is picked in the cancel cycle and the other four are hit in the window. Each is refiled at the
  // choice cycle's now + load_miss, and the earliest choice is the cycle after the cancel, so no add can be picked
  // before cancel + 1 + load_miss although its data came long before.
  task automatic run_hit_stamp();
    int load_miss = 30;
    int wake;
    int count = 6;
    int margin = 2;
    int base;
    int load;
    int first;
    int cancel;
    int earliest;
    int latest;
    int seen_first = NEVER;
    int seen_last = -1;
    string faults = "";
    logic [31:0] earlier [11];
    logic [31:0] later [11];
    start_up(0);
    reg_image[1] = {18'b0, 6'(load_miss), 3'b0, 5'(cfg_load_hit)};
    program_image();
    note($sformatf("load_hit %0d, load_miss %0d, window depth %0d", cfg_load_hit, reg_image[1][13:8],
                   WINDOW_DEPTH));
    gen_mode = GEN_SCRIPT;
    read_counters(earlier);

    // Send L and its consumers
    scr_count = 0;
    scr_next = 0;
    base = cyc + 4;
    wake = 2 + cfg_load_hit + 8;
    load = script_load(base, 0, wake, 1, 2);
    first = scr_count;
    for (int i = 0; i < count; i++)
      void'(script_add(base + (i + 1) / 4, (i + 1) % 4, 1, urand(4), 1, load, SRC_NONE, SRC_NONE, 1'b0));
    run_script();
    for (int k = first; k < first + count; k++)
      if (op_accept[scr_age[k]] != scr_cycle[k])
        fail($sformatf("consumer age %0d transferred in cycle %0d, not %0d", scr_age[k], op_accept[scr_age[k]],
                       scr_cycle[k]));

    // Check that L's wakeup is cancelled where scripted
    cancel = base + wake + 2;
    while (cyc < cancel) step();
    if (lsu_cancel == '0) fail($sformatf("no load cancel in cycle %0d, two cycles after L's wakeup", cancel));
    note($sformatf("L (tag %0d) woken in cycle %0d, cancelled in cycle %0d, woken again in cycle %0d",
                   scr_dst[load], cancel - 2, cancel, cancel + 3));

    // Bound the picks of the refiled consumers
    // A refiled entry comes due at its stamp minus the promotion lead and is picked three cycles later, so the
    // earliest pick is the stamp itself. Port 2 then takes one consumer a cycle. Two cycles of margin are allowed
    // on the last pick, so that the order in which refile ports and banks take the consumers is not checked here.
    earliest = cancel + 1 + load_miss;
    latest = earliest + count - 1 + margin;
    while (cyc < latest + 2) step();
    for (int k = first; k < first + count; k++) begin
      int age = scr_age[k];
      int pick = op_issue[age] - 2;
      if (op_live[age]) begin
        faults = {faults, $sformatf(" age %0d not picked by cycle %0d;", age, latest)};
        continue;
      end
      seen_first = min2(seen_first, pick);
      seen_last = max2(seen_last, pick);
      if (pick < earliest)
        faults = {faults, $sformatf(" age %0d picked in cycle %0d, %0d cycles early;", age, pick, earliest - pick)};
      else if (pick > latest)
        faults = {faults, $sformatf(" age %0d picked in cycle %0d, %0d cycles late;", age, pick, pick - latest)};
    end
    if (tag_ready[scr_dst[load]][tag_gen[scr_dst[load]] % 4] != cancel + 4)
      fail($sformatf("L (tag %0d) was not woken again in cycle %0d", scr_dst[load], cancel + 3));
    if (faults != "")
      fail({$sformatf("consumers hit by the cancel in cycle %0d are refiled at now + %0d, chosen in cycle %0d ",
                      cancel, load_miss, cancel + 1),
            $sformatf("or later, so they must be picked in cycles %0d to %0d:%s", earliest, latest,
                      faults.substr(0, faults.len() - 2))});
    note($sformatf("%0d consumers picked in cycles %0d to %0d, allowed %0d to %0d", count, seen_first, seen_last,
                   earliest, latest));
    drain(600);

    // Check that each consumer was hit by the cancel and refiled once
    // One port holds at most one op in I and one picked in the cancel cycle, so six hits mean four in the window.
    // The refile counter counts every refile, so a consumer that went stale after it returned would add to it.
    read_counters(later);
    note($sformatf("%0d ops hit by the cancel, %0d refiled", later[6] - earlier[6], later[7] - earlier[7]));
    if (later[6] - earlier[6] != count || later[7] - earlier[7] != count)
      fail($sformatf("%0d ops hit by the cancel and %0d refiled, expected %0d and %0d", later[6] - earlier[6],
                     later[7] - earlier[7], count, count));
  endtask

  // Register reset alone in traffic of every class, with latencies other than the reset values
  // The execution model returns every tag at the latency that software wrote, so the calendar and divider checks
  // fail if the core takes other latencies from the reset.
  task automatic run_reg_reset_traffic();
    int divides = div_issued;
    start_up(0);
    reg_image[2] = 32'h1E0A_1810;
    reg_image[3] = 32'h0509_0307;
    reg_image[4] = 32'h0B0E_060A;
    program_image();
    init_tags();
    knob_rate = 80;
    knob_div = 10;
    gen_mode = GEN_RANDOM;
    idle(300);

    // Hold the register domain in reset for 17 core cycles, with no access waiting
    if (live_ops == 0) fail("no traffic in flight at the register reset");
    note("register reset asserted in traffic");
    reg_rst_n = 1'b0;
    reg_rst_lo_ns = $realtime / 1ns + 20.0;
    reg_rst_hi_ns = 1.0e12;
    idle(17);
    reg_reset_release();
    reg_rst_hi_ns = $realtime / 1ns;
    if (live_ops == 0) fail("no traffic in flight at the end of the register reset");
    idle(1500);
    drain(2000);
    note($sformatf("%0d ops and %0d divides issued on the written latencies", issued_total, div_issued - divides));
  endtask

  // Main

  initial begin
    int seed;
    string tests [$];
    int from;
    knob_defaults();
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

    // Run the tests of a comma-separated list one after the other, each from its own reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",") continue;
      tests.push_back(test_name.substr(from, i - 1));
      from = i + 1;
    end
    foreach (tests[k]) begin
      if (tests.size() > 1) begin
        if (tests[k] == "shift_power") fail("shift_power runs alone");
        note($sformatf("test %s", tests[k]));
        knob_defaults();
      end
      case (tests[k])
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
        "throughput": run_throughput();
        "p3_lanes": run_p3_lanes();
        "escape_off": run_escape_off();
        "park_wake": run_park_wake();
        "hit_stamp": run_hit_stamp();
        "table_lanes": run_table_lanes();
        "reg_reset_traffic": run_reg_reset_traffic();
        "missed_loads": run_missed_loads("missed_loads", 32'h0000_3c04, 6, 1, 60);
        "late_loads": run_missed_loads("late_loads", LOAD_LAT_RESET, 68, 0, 0);
        "slow_data": run_missed_loads("slow_data", 32'h0000_1e04, 6, 1, 60);
        "late_fmas": run_late_fmas();
        default: fail({"unknown test ", tests[k]});
      endcase
    end
    note($sformatf("%0d ops filed and issued since the last reset", filed_total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
