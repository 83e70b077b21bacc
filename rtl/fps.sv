// Floating-point scheduler top

module fps
  import fps_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12
) (
  // Clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic [1:0]   scan_phase,

  // Rename
  input  logic [3:0]   ren_valid,
  input  logic [219:0] ren_uop,
  output logic         ren_stall,

  // Issue
  output logic [3:0]   iss_valid,
  output logic [191:0] iss_uop,

  // Writeback tags
  input  logic [3:0]   wb_valid,
  input  logic [27:0]  wb_tag,

  // Load-store unit
  input  logic [1:0]   lsu_wake_valid,
  input  logic [13:0]  lsu_wake_tag,
  input  logic [1:0]   lsu_cancel,
  output logic         lsu_std_valid,
  output logic [6:0]   lsu_std_tag,
  output logic [8:0]   lsu_std_age,

  // ROB flush
  input  logic         flush_valid,
  input  logic [8:0]   flush_age,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int CANCEL_W = $clog2(WINDOW_DEPTH + PORTS + 1);

  // Clocks and resets
  logic [3:0] group_clk;
  logic reg_domain_clk;
  logic core_rst;
  logic reg_rst;

  fps_clock_ctrl u_clock_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_phase     (scan_phase),
    .group_clk      (group_clk),
    .reg_domain_clk (reg_domain_clk),
    .core_rst       (core_rst),
    .reg_rst        (reg_rst)
  );

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  // Port views
  logic [LANES-1:0][UOP_W-1:0] ren_lane_uop;
  logic [PORTS-1:0][TAG_W-1:0] wb_port_tag;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] lsu_pipe_tag;
  logic [PORTS-1:0][ISS_W-1:0] iss_port_uop;

  assign ren_lane_uop = ren_uop;
  assign wb_port_tag = wb_tag;
  assign lsu_pipe_tag = lsu_wake_tag;
  assign iss_uop = iss_port_uop;

  // Configuration
  cfg_t cfg;
  logic cfg_valid;

  // Shared state
  logic [STAMP_W-1:0] now;
  logic flush_q;
  logic [AGE_W-1:0] flush_age_q;

  // Ready-time table
  logic [LANES*3-1:0][TAG_W-1:0] table_rd_tag;
  logic [LANES*3-1:0][STAMP_W-1:0] table_rd_stamp;
  logic [LANES*3-1:0] table_rd_passed;
  logic [LANES-1:0] table_wr_en;
  logic [LANES-1:0][TAG_W-1:0] table_wr_tag;
  logic [LANES-1:0][STAMP_W-1:0] table_wr_stamp;
  logic [1:0] rec_wr_en;
  logic [1:0][TAG_W-1:0] rec_wr_tag;
  logic [1:0][STAMP_W-1:0] rec_wr_stamp;

  // Scoreboard
  logic [LANES-1:0] d4_clr_en;
  logic [LANES-1:0][TAG_W-1:0] d4_clr_tag;
  logic [LANES-1:0] d4_clr_load;
  logic [LOAD_PIPES-1:0] cancel_clr_en;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] cancel_clr_tag;
  logic [LANES*3-1:0][TAG_W-1:0] sb_rd_tag;
  logic [LANES*3-1:0] sb_rd_ready;
  logic [LANES*3-1:0] sb_rd_late;
  logic [LANES*3-1:0] sb_rd_load;

  // NRB banks
  logic [BANKS-1:0] bank_wr_en;
  logic [BANKS-1:0][BANK_IDX_W-1:0] bank_wr_idx;
  logic [BANKS-1:0][STAMP_W-1:0] bank_wr_stamp;
  logic [BANKS-1:0][AGE_W-1:0] bank_wr_age;
  logic [BANKS-1:0][PAYLOAD_W-1:0] bank_wr_payload;
  logic [BANKS-1:0][BANK_IDX_W:0] bank_free_count;
  logic [BANKS-1:0][BANK_IDX_W-1:0] bank_free_idx;
  logic [BANKS-1:0] bank_offer;
  logic [BANKS-1:0][BANK_IDX_W-1:0] bank_offer_idx;
  logic [BANKS-1:0][AGE_W-1:0] bank_offer_age;
  logic [BANKS-1:0] bank_grant;
  logic [BANKS-1:0] bank_hold;
  logic [BANKS-1:0][PAYLOAD_W-1:0] bank_rd_data;

  // Release and refile
  logic [PORTS-1:0] release_en;
  logic [PORTS-1:0][NRB_ID_W-1:0] release_id;
  logic [BANKS-1:0][PORTS-1:0] refile_en;
  logic [PORTS-1:0][BANK_IDX_W-1:0] refile_idx;
  logic [STAMP_W-1:0] refile_stamp;
  logic [PORTS-1:0] refile_parked;
  logic unpark;
  logic [PORTS-1:0] await_en;
  logic [PORTS-1:0][TAG_W-1:0] await_tag;
  logic awaited_woken;

  // Recovery wakeup history
  logic [LOAD_PIPES-1:0] wake1_valid;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] wake1_tag;
  logic [LOAD_PIPES-1:0] wake2_valid;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] wake2_tag;

  // Window write
  logic [LANES-1:0] slot_free;
  logic [LANES-1:0] p3_write;
  logic [LANES-1:0][1:0] p3_slot;
  logic [LANES-1:0][1:0] p3_port;
  logic [LANES-1:0][PAYLOAD_W-1:0] p3_payload;
  logic [LANES-1:0][AGE_W-1:0] p3_age;
  logic [LANES-1:0][NRB_ID_W-1:0] p3_nrb_id;
  logic [LANES-1:0][2:0] p3_ready;
  logic [LANES-1:0][2:0] p3_late;
  logic [LANES-1:0][2:0] p3_load;
  logic [LANES-1:0][LOAD_PIPES-1:0] p3_mark1;
  logic [LANES-1:0][LOAD_PIPES-1:0] p3_mark2;
  logic [LANES-1:0][LAT_W-1:0] p3_lat;
  logic p3_hold;

  // Calendars
  logic [PORTS-1:0][31:0] busy;
  logic [PORTS-1:0] mark;
  logic [PORTS-1:0][LAT_W-1:0] mark_lat;

  // Window and recovery
  logic [WINDOW_DEPTH-1:0] hit;
  logic [WINDOW_DEPTH-1:0] pending;
  logic [WINDOW_DEPTH-1:0][NRB_ID_W-1:0] refile_id;
  logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_dest;
  logic [WINDOW_DEPTH-1:0] refile_dest_valid;
  logic [WINDOW_DEPTH-1:0][LAT_W-1:0] refile_lat;
  logic [WINDOW_DEPTH-1:0] refile_park;
  logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_wait_tag;
  logic [WINDOW_DEPTH-1:0] refile_wait_none;
  logic [WINDOW_DEPTH-1:0] youngest;
  logic window_full;
  logic requested;
  logic [WINDOW_DEPTH-1:0] refile_take;
  logic [PORTS-1:0] late_valid;
  logic [PORTS-1:0][TAG_W-1:0] late_tag;
  logic escape_arm;
  logic escape_take;
  logic [PORTS-1:0] irefile_en;
  logic [PORTS-1:0][NRB_ID_W-1:0] irefile_id;
  logic [PORTS-1:0][TAG_W-1:0] irefile_dest;
  logic [PORTS-1:0] irefile_dest_valid;
  logic [PORTS-1:0][LAT_W-1:0] irefile_lat;
  logic [PORTS-1:0][AGE_W-1:0] irefile_age;

  // Counter events
  logic [2:0] dispatched;
  logic stalled;
  logic [2:0] promoted;
  logic [PORTS-1:0] issued;
  logic [CANCEL_W-1:0] cancelled;
  logic [2:0] refiled;
  logic [COUNTERS-1:0][31:0] count;

  // Dispatch, group 0
  fps_dispatch u_dispatch (
    .clk             (group_clk[0]),
    .rst             (core_rst),
    .ren_valid       (ren_valid),
    .ren_uop         (ren_lane_uop),
    .ren_stall       (ren_stall),
    .flush_valid     (flush_valid),
    .flush_age       (flush_age),
    .flush_q         (flush_q),
    .flush_age_q     (flush_age_q),
    .now             (now),
    .cfg_valid       (cfg_valid),
    .load_hit        (cfg.load_hit),
    .div_lat         (cfg.div_lat),
    .class_lat       (cfg.class_lat),
    .table_rd_tag    (table_rd_tag),
    .table_rd_stamp  (table_rd_stamp),
    .table_rd_passed (table_rd_passed),
    .table_wr_en     (table_wr_en),
    .table_wr_tag    (table_wr_tag),
    .table_wr_stamp  (table_wr_stamp),
    .d4_clr_en       (d4_clr_en),
    .d4_clr_tag      (d4_clr_tag),
    .d4_clr_load     (d4_clr_load),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_idx     (bank_wr_idx),
    .bank_wr_stamp   (bank_wr_stamp),
    .bank_wr_age     (bank_wr_age),
    .bank_wr_payload (bank_wr_payload),
    .bank_free_count (bank_free_count),
    .bank_free_idx   (bank_free_idx),
    .dispatched      (dispatched),
    .stalled         (stalled)
  );

  // Ready-time table and scoreboard, group 1
  fps_ready_table u_ready_table (
    .clk          (group_clk[1]),
    .rst          (core_rst),
    .now          (now),
    .rd_tag       (table_rd_tag),
    .rd_stamp     (table_rd_stamp),
    .rd_passed    (table_rd_passed),
    .wr_en        (table_wr_en),
    .wr_tag       (table_wr_tag),
    .wr_stamp     (table_wr_stamp),
    .rec_wr_en    (rec_wr_en),
    .rec_wr_tag   (rec_wr_tag),
    .rec_wr_stamp (rec_wr_stamp)
  );

  fps_scoreboard u_scoreboard (
    .clk            (group_clk[1]),
    .rst            (core_rst),
    .d4_clr_en      (d4_clr_en),
    .d4_clr_tag     (d4_clr_tag),
    .d4_clr_load    (d4_clr_load),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_port_tag),
    .lsu_wake_valid (lsu_wake_valid),
    .lsu_wake_tag   (lsu_pipe_tag),
    .cancel_clr_en  (cancel_clr_en),
    .cancel_clr_tag (cancel_clr_tag),
    .refiled_en     (late_valid),
    .refiled_tag    (late_tag),
    .rd_tag         (sb_rd_tag),
    .rd_ready       (sb_rd_ready),
    .rd_late        (sb_rd_late),
    .rd_load        (sb_rd_load),
    .await_en       (await_en),
    .await_tag      (await_tag),
    .awaited_woken  (awaited_woken)
  );

  // NRB banks, pair g on group g
  fps_nrb_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk          (group_clk[0]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[0]),
    .wr_idx       (bank_wr_idx[0]),
    .wr_stamp     (bank_wr_stamp[0]),
    .wr_age       (bank_wr_age[0]),
    .wr_payload   (bank_wr_payload[0]),
    .free_count   (bank_free_count[0]),
    .free_idx     (bank_free_idx[0]),
    .offer        (bank_offer[0]),
    .offer_idx    (bank_offer_idx[0]),
    .offer_age    (bank_offer_age[0]),
    .grant        (bank_grant[0]),
    .hold         (bank_hold[0]),
    .rd_data      (bank_rd_data[0]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[0]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk          (group_clk[0]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[1]),
    .wr_idx       (bank_wr_idx[1]),
    .wr_stamp     (bank_wr_stamp[1]),
    .wr_age       (bank_wr_age[1]),
    .wr_payload   (bank_wr_payload[1]),
    .free_count   (bank_free_count[1]),
    .free_idx     (bank_free_idx[1]),
    .offer        (bank_offer[1]),
    .offer_idx    (bank_offer_idx[1]),
    .offer_age    (bank_offer_age[1]),
    .grant        (bank_grant[1]),
    .hold         (bank_hold[1]),
    .rd_data      (bank_rd_data[1]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[1]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk          (group_clk[1]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[2]),
    .wr_idx       (bank_wr_idx[2]),
    .wr_stamp     (bank_wr_stamp[2]),
    .wr_age       (bank_wr_age[2]),
    .wr_payload   (bank_wr_payload[2]),
    .free_count   (bank_free_count[2]),
    .free_idx     (bank_free_idx[2]),
    .offer        (bank_offer[2]),
    .offer_idx    (bank_offer_idx[2]),
    .offer_age    (bank_offer_age[2]),
    .grant        (bank_grant[2]),
    .hold         (bank_hold[2]),
    .rd_data      (bank_rd_data[2]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[2]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk          (group_clk[1]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[3]),
    .wr_idx       (bank_wr_idx[3]),
    .wr_stamp     (bank_wr_stamp[3]),
    .wr_age       (bank_wr_age[3]),
    .wr_payload   (bank_wr_payload[3]),
    .free_count   (bank_free_count[3]),
    .free_idx     (bank_free_idx[3]),
    .offer        (bank_offer[3]),
    .offer_idx    (bank_offer_idx[3]),
    .offer_age    (bank_offer_age[3]),
    .grant        (bank_grant[3]),
    .hold         (bank_hold[3]),
    .rd_data      (bank_rd_data[3]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[3]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (4)
  ) u_bank4 (
    .clk          (group_clk[2]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[4]),
    .wr_idx       (bank_wr_idx[4]),
    .wr_stamp     (bank_wr_stamp[4]),
    .wr_age       (bank_wr_age[4]),
    .wr_payload   (bank_wr_payload[4]),
    .free_count   (bank_free_count[4]),
    .free_idx     (bank_free_idx[4]),
    .offer        (bank_offer[4]),
    .offer_idx    (bank_offer_idx[4]),
    .offer_age    (bank_offer_age[4]),
    .grant        (bank_grant[4]),
    .hold         (bank_hold[4]),
    .rd_data      (bank_rd_data[4]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[4]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (5)
  ) u_bank5 (
    .clk          (group_clk[2]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[5]),
    .wr_idx       (bank_wr_idx[5]),
    .wr_stamp     (bank_wr_stamp[5]),
    .wr_age       (bank_wr_age[5]),
    .wr_payload   (bank_wr_payload[5]),
    .free_count   (bank_free_count[5]),
    .free_idx     (bank_free_idx[5]),
    .offer        (bank_offer[5]),
    .offer_idx    (bank_offer_idx[5]),
    .offer_age    (bank_offer_age[5]),
    .grant        (bank_grant[5]),
    .hold         (bank_hold[5]),
    .rd_data      (bank_rd_data[5]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[5]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (6)
  ) u_bank6 (
    .clk          (group_clk[3]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[6]),
    .wr_idx       (bank_wr_idx[6]),
    .wr_stamp     (bank_wr_stamp[6]),
    .wr_age       (bank_wr_age[6]),
    .wr_payload   (bank_wr_payload[6]),
    .free_count   (bank_free_count[6]),
    .free_idx     (bank_free_idx[6]),
    .offer        (bank_offer[6]),
    .offer_idx    (bank_offer_idx[6]),
    .offer_age    (bank_offer_age[6]),
    .grant        (bank_grant[6]),
    .hold         (bank_hold[6]),
    .rd_data      (bank_rd_data[6]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[6]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  fps_nrb_bank #(
    .BANK (7)
  ) u_bank7 (
    .clk          (group_clk[3]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (now),
    .wr_en        (bank_wr_en[7]),
    .wr_idx       (bank_wr_idx[7]),
    .wr_stamp     (bank_wr_stamp[7]),
    .wr_age       (bank_wr_age[7]),
    .wr_payload   (bank_wr_payload[7]),
    .free_count   (bank_free_count[7]),
    .free_idx     (bank_free_idx[7]),
    .offer        (bank_offer[7]),
    .offer_idx    (bank_offer_idx[7]),
    .offer_age    (bank_offer_age[7]),
    .grant        (bank_grant[7]),
    .hold         (bank_hold[7]),
    .rd_data      (bank_rd_data[7]),
    .release_en   (release_en),
    .release_id   (release_id),
    .refile_en    (refile_en[7]),
    .refile_idx   (refile_idx),
    .refile_stamp (refile_stamp),
    .refile_parked (refile_parked),
    .unpark       (unpark),
    .flush_q      (flush_q),
    .flush_age_q  (flush_age_q)
  );

  // Promotion, group 3
  fps_promote u_promote (
    .clk            (group_clk[3]),
    .rst            (core_rst),
    .div_lat        (cfg.div_lat),
    .class_lat      (cfg.class_lat),
    .offer          (bank_offer),
    .offer_idx      (bank_offer_idx),
    .offer_age      (bank_offer_age),
    .grant          (bank_grant),
    .hold           (bank_hold),
    .rd_data        (bank_rd_data),
    .sb_rd_tag      (sb_rd_tag),
    .sb_rd_ready    (sb_rd_ready),
    .sb_rd_late     (sb_rd_late),
    .sb_rd_load     (sb_rd_load),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_port_tag),
    .lsu_wake_valid (lsu_wake_valid),
    .lsu_wake_tag   (lsu_pipe_tag),
    .lsu_cancel     (lsu_cancel),
    .wake1_valid    (wake1_valid),
    .wake1_tag      (wake1_tag),
    .wake2_valid    (wake2_valid),
    .wake2_tag      (wake2_tag),
    .late_valid     (late_valid),
    .late_tag       (late_tag),
    .slot_free      (slot_free),
    .p3_write       (p3_write),
    .p3_slot        (p3_slot),
    .p3_port        (p3_port),
    .p3_payload     (p3_payload),
    .p3_age         (p3_age),
    .p3_nrb_id      (p3_nrb_id),
    .p3_ready       (p3_ready),
    .p3_late        (p3_late),
    .p3_load        (p3_load),
    .p3_mark1       (p3_mark1),
    .p3_mark2       (p3_mark2),
    .p3_lat         (p3_lat),
    .p3_hold        (p3_hold),
    .flush_q        (flush_q),
    .flush_age_q    (flush_age_q),
    .promoted       (promoted)
  );

  // Window, select and issue registers, group 2
  fps_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (group_clk[2]),
    .rst                (core_rst),
    .slot_free          (slot_free),
    .p3_write           (p3_write),
    .p3_slot            (p3_slot),
    .p3_port            (p3_port),
    .p3_payload         (p3_payload),
    .p3_age             (p3_age),
    .p3_nrb_id          (p3_nrb_id),
    .p3_ready           (p3_ready),
    .p3_late            (p3_late),
    .p3_load            (p3_load),
    .p3_mark1           (p3_mark1),
    .p3_mark2           (p3_mark2),
    .p3_lat             (p3_lat),
    .p3_hold            (p3_hold),
    .wb_valid           (wb_valid),
    .wb_tag             (wb_port_tag),
    .lsu_wake_valid     (lsu_wake_valid),
    .lsu_wake_tag       (lsu_pipe_tag),
    .lsu_cancel         (lsu_cancel),
    .late_valid         (late_valid),
    .late_tag           (late_tag),
    .flush_q            (flush_q),
    .flush_age_q        (flush_age_q),
    .busy               (busy),
    .mark               (mark),
    .mark_lat           (mark_lat),
    .iss_valid          (iss_valid),
    .iss_uop            (iss_port_uop),
    .lsu_std_valid      (lsu_std_valid),
    .lsu_std_tag        (lsu_std_tag),
    .lsu_std_age        (lsu_std_age),
    .release_en         (release_en),
    .release_id         (release_id),
    .hit                (hit),
    .pending            (pending),
    .refile_id          (refile_id),
    .refile_dest        (refile_dest),
    .refile_dest_valid  (refile_dest_valid),
    .refile_lat         (refile_lat),
    .refile_park        (refile_park),
    .refile_wait_tag    (refile_wait_tag),
    .refile_wait_none   (refile_wait_none),
    .youngest           (youngest),
    .full               (window_full),
    .requested          (requested),
    .refile_take        (refile_take),
    .escape_arm         (escape_arm),
    .escape_take        (escape_take),
    .irefile_en         (irefile_en),
    .irefile_id         (irefile_id),
    .irefile_dest       (irefile_dest),
    .irefile_dest_valid (irefile_dest_valid),
    .irefile_lat        (irefile_lat),
    .irefile_age        (irefile_age),
    .issued             (issued)
  );

  // Result-bus calendars, group 2
  fps_calendar u_calendar0 (
    .clk      (group_clk[2]),
    .rst      (core_rst),
    .mark     (mark[0]),
    .mark_lat (mark_lat[0]),
    .busy     (busy[0])
  );

  fps_calendar u_calendar1 (
    .clk      (group_clk[2]),
    .rst      (core_rst),
    .mark     (mark[1]),
    .mark_lat (mark_lat[1]),
    .busy     (busy[1])
  );

  fps_calendar u_calendar2 (
    .clk      (group_clk[2]),
    .rst      (core_rst),
    .mark     (mark[2]),
    .mark_lat (mark_lat[2]),
    .busy     (busy[2])
  );

  fps_calendar u_calendar3 (
    .clk      (group_clk[2]),
    .rst      (core_rst),
    .mark     (mark[3]),
    .mark_lat (mark_lat[3]),
    .busy     (busy[3])
  );

  // Recovery, group 3
  fps_recovery #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_recovery (
    .clk                (group_clk[3]),
    .rst                (core_rst),
    .cfg                (cfg),
    .now                (now),
    .flush_q            (flush_q),
    .flush_age_q        (flush_age_q),
    .lsu_wake_valid     (lsu_wake_valid),
    .lsu_wake_tag       (lsu_pipe_tag),
    .lsu_cancel         (lsu_cancel),
    .wb_valid           (wb_valid),
    .wb_tag             (wb_port_tag),
    .wake1_valid        (wake1_valid),
    .wake1_tag          (wake1_tag),
    .wake2_valid        (wake2_valid),
    .wake2_tag          (wake2_tag),
    .cancel_clr_en      (cancel_clr_en),
    .cancel_clr_tag     (cancel_clr_tag),
    .hit                (hit),
    .pending            (pending),
    .refile_id          (refile_id),
    .refile_dest        (refile_dest),
    .refile_dest_valid  (refile_dest_valid),
    .refile_lat         (refile_lat),
    .refile_park        (refile_park),
    .refile_wait_tag    (refile_wait_tag),
    .refile_wait_none   (refile_wait_none),
    .youngest           (youngest),
    .full               (p3_hold),
    .requested          (requested),
    .refile_take        (refile_take),
    .escape_arm         (escape_arm),
    .escape_take        (escape_take),
    .irefile_en         (irefile_en),
    .irefile_id         (irefile_id),
    .irefile_dest       (irefile_dest),
    .irefile_dest_valid (irefile_dest_valid),
    .irefile_lat        (irefile_lat),
    .irefile_age        (irefile_age),
    .refile_en          (refile_en),
    .refile_idx         (refile_idx),
    .refile_stamp       (refile_stamp),
    .refile_parked      (refile_parked),
    .unpark             (unpark),
    .await_en           (await_en),
    .await_tag          (await_tag),
    .awaited_woken      (awaited_woken),
    .rec_wr_en          (rec_wr_en),
    .rec_wr_tag         (rec_wr_tag),
    .rec_wr_stamp       (rec_wr_stamp),
    .late_valid         (late_valid),
    .late_tag           (late_tag),
    .cancelled          (cancelled),
    .refiled            (refiled)
  );

  // Counters, group 1
  fps_counters #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_counters (
    .clk         (group_clk[1]),
    .rst         (core_rst),
    .count_en    (cfg.count_en),
    .dispatched  (dispatched),
    .promoted    (promoted),
    .issued      (issued),
    .cancelled   (cancelled),
    .refiled     (refiled),
    .flushed     (flush_q),
    .stalled     (stalled),
    .window_full (window_full),
    .count       (count)
  );

  // Register port, register domain with its core side on group 3
  fps_regport u_regport (
    .reg_clk   (reg_domain_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (group_clk[3]),
    .core_rst  (core_rst),
    .count     (count),
    .cfg       (cfg),
    .cfg_valid (cfg_valid)
  );

endmodule
