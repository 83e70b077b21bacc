// Load-miss recovery, refile ports and window escape

module fps_recovery
  import fps_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16,
  localparam int CANCEL_W = $clog2(WINDOW_DEPTH + PORTS + 1)
) (
  input  logic clk,
  input  logic rst,

  // Core state
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STAMP_W-1:0] now,
  input  logic flush_q,
  input  logic [AGE_W-1:0] flush_age_q,

  // Load-store unit
  input  logic [LOAD_PIPES-1:0] lsu_wake_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0] lsu_wake_tag,
  input  logic [LOAD_PIPES-1:0] lsu_cancel,

  // Writeback wakeups
  input  logic [PORTS-1:0] wb_valid,
  input  logic [PORTS-1:0][TAG_W-1:0] wb_tag,

  // Wakeup history
  output logic [LOAD_PIPES-1:0] wake1_valid,
  output logic [LOAD_PIPES-1:0][TAG_W-1:0] wake1_tag,
  output logic [LOAD_PIPES-1:0] wake2_valid,
  output logic [LOAD_PIPES-1:0][TAG_W-1:0] wake2_tag,

  // Scoreboard
  output logic [LOAD_PIPES-1:0] cancel_clr_en,
  output logic [LOAD_PIPES-1:0][TAG_W-1:0] cancel_clr_tag,

  // Window entries
  input  logic [WINDOW_DEPTH-1:0] hit,
  input  logic [WINDOW_DEPTH-1:0] pending,
  input  logic [WINDOW_DEPTH-1:0][NRB_ID_W-1:0] refile_id,
  input  logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_dest,
  input  logic [WINDOW_DEPTH-1:0] refile_dest_valid,
  input  logic [WINDOW_DEPTH-1:0][LAT_W-1:0] refile_lat,
  input  logic [WINDOW_DEPTH-1:0] refile_park,
  input  logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_wait_tag,
  input  logic [WINDOW_DEPTH-1:0] refile_wait_none,
  input  logic [WINDOW_DEPTH-1:0] youngest,
  input  logic full,
  input  logic requested,
  output logic [WINDOW_DEPTH-1:0] refile_take,
  output logic escape_arm,
  output logic escape_take,

  // Window, I stage
  input  logic [PORTS-1:0] irefile_en,
  input  logic [PORTS-1:0][NRB_ID_W-1:0] irefile_id,
  input  logic [PORTS-1:0][TAG_W-1:0] irefile_dest,
  input  logic [PORTS-1:0] irefile_dest_valid,
  input  logic [PORTS-1:0][LAT_W-1:0] irefile_lat,
  input  logic [PORTS-1:0][AGE_W-1:0] irefile_age,

  // NRB banks
  output logic [BANKS-1:0][PORTS-1:0] refile_en,
  output logic [PORTS-1:0][BANK_IDX_W-1:0] refile_idx,
  output logic [STAMP_W-1:0] refile_stamp,
  output logic [PORTS-1:0] refile_parked,
  output logic unpark,

  // Scoreboard, awaited registers
  output logic [PORTS-1:0] await_en,
  output logic [PORTS-1:0][TAG_W-1:0] await_tag,
  input  logic awaited_woken,

  // Ready-time table
  output logic [1:0] rec_wr_en,
  output logic [1:0][TAG_W-1:0] rec_wr_tag,
  output logic [1:0][STAMP_W-1:0] rec_wr_stamp,

  // Refiled destinations
  output logic [PORTS-1:0] late_valid,
  output logic [PORTS-1:0][TAG_W-1:0] late_tag,

  // Counters
  output logic [CANCEL_W-1:0] cancelled,
  output logic [2:0] refiled
);

  localparam int BANK_W = NRB_ID_W - BANK_IDX_W;

  // Compare ages modulo 512
  function automatic logic younger(input logic [AGE_W-1:0] a, input logic [AGE_W-1:0] b);
    logic [AGE_W-1:0] difference;
    difference = a - b;
    return !difference[AGE_W-1] && (difference != '0);
  endfunction

  // Add two thermometer counts, saturating at four
  function automatic logic [3:0] count_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // Find the first four set bits by prefix counts
  function automatic logic [3:0][WINDOW_DEPTH-1:0] first_four(input logic [WINDOW_DEPTH-1:0] bits);
    logic [WINDOW_DEPTH-1:0] earlier;
    logic [WINDOW_DEPTH-1:0][3:0] below;
    logic [WINDOW_DEPTH-1:0][3:0] stage;
    logic [3:0][WINDOW_DEPTH-1:0] onehot;
    earlier = bits << 1;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      below[e] = {3'b000, earlier[e]};
    end
    for (int shift = 1; shift < WINDOW_DEPTH; shift = shift * 2) begin
      stage = below;
      for (int e = shift; e < WINDOW_DEPTH; e++) begin
        stage[e] = count_sum(below[e - shift], below[e]);
      end
      below = stage;
    end
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      onehot[0][e] = bits[e] & !below[e][0];
      onehot[1][e] = bits[e] & below[e][0] & !below[e][1];
      onehot[2][e] = bits[e] & below[e][1] & !below[e][2];
      onehot[3][e] = bits[e] & below[e][2] & !below[e][3];
    end
    return onehot;
  endfunction

  // Count ones by a balanced tree
  function automatic logic [CANCEL_W-1:0] count_ones(input logic [WINDOW_DEPTH+PORTS-1:0] bits);
    logic [WINDOW_DEPTH+PORTS-1:0][CANCEL_W-1:0] sum;
    for (int i = 0; i < WINDOW_DEPTH + PORTS; i++) begin
      sum[i] = CANCEL_W'(bits[i]);
    end
    for (int span = 1; span < WINDOW_DEPTH + PORTS; span = span * 2) begin
      for (int i = 0; i + span < WINDOW_DEPTH + PORTS; i = i + 2 * span) begin
        sum[i] = sum[i] + sum[i + span];
      end
    end
    return sum[0];
  endfunction

  // Keep two cycles of LSU wakeups
  logic [LOAD_PIPES-1:0] wake1_valid_q;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] wake1_tag_q;
  logic [LOAD_PIPES-1:0] wake2_valid_q;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] wake2_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake1_valid_q <= '0;
      wake2_valid_q <= '0;
    end else begin
      wake1_valid_q <= lsu_wake_valid;
      wake2_valid_q <= wake1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wake1_tag_q <= lsu_wake_tag;
    wake2_tag_q <= wake1_tag_q;
  end

  assign wake1_valid = wake1_valid_q;
  assign wake1_tag = wake1_tag_q;
  assign wake2_valid = wake2_valid_q;
  assign wake2_tag = wake2_tag_q;

  // Clear cancelled wakeups in the scoreboard
  logic [LOAD_PIPES-1:0] miss;

  assign miss = lsu_cancel & wake2_valid_q;
  assign cancel_clr_en = miss;
  assign cancel_clr_tag = wake2_tag_q;

  // Hold I-stage refiles one cycle
  // The late cancel then reaches only these flops, and every refile port is driven from flops.
  logic [PORTS-1:0] irefile_q;
  logic [PORTS-1:0][NRB_ID_W-1:0] irefile_id_q;
  logic [PORTS-1:0][TAG_W-1:0] irefile_dest_q;
  logic [PORTS-1:0] irefile_dest_valid_q;
  logic [PORTS-1:0][LAT_W-1:0] irefile_lat_q;
  logic [PORTS-1:0][AGE_W-1:0] irefile_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      irefile_q <= '0;
    end else begin
      irefile_q <= irefile_en;
    end
  end

  always_ff @(posedge clk) begin
    irefile_id_q <= irefile_id;
    irefile_dest_q <= irefile_dest;
    irefile_dest_valid_q <= irefile_dest_valid;
    irefile_lat_q <= irefile_lat;
    irefile_age_q <= irefile_age;
  end

  // Drop held refiles that a flush reaches
  logic [PORTS-1:0] irefile_live;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      irefile_live[p] = irefile_q[p] & !(flush_q & younger(irefile_age_q[p], flush_age_q));
    end
  end

  // Time the window escape
  // The escape waits for a cycle without other refiles and then takes port 0, so it is known from flops. The
  // window's request comes last in the cycle, so it clears the count at the final gate.
  logic [2:0] idle_q;
  logic [2:0] idle_next;

  always_comb begin
    idle_next = idle_q[2] ? idle_q : idle_q + 3'd1;
    if (escape_take || !full) begin
      idle_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= '0;
    end else begin
      idle_q <= idle_next & {3{~requested}};
    end
  end

  assign escape_arm = idle_q[2];
  assign escape_take = escape_arm & full & !(|pending) & !(|irefile_q) & !flush_q;

  // Fill the ports left free with pending entries
  // No pending entry is taken while a flush acts, since the flush may free its NRB entry in this cycle and
  // dispatch may fill that entry before the registered refile lands. Older entries go in the next cycle.
  logic [3:0][WINDOW_DEPTH-1:0] pending_rank;
  logic [PORTS-1:0] port_free;
  logic [PORTS-1:0][1:0] free_before;
  logic [PORTS-1:0][WINDOW_DEPTH-1:0] port_entry;

  always_comb begin
    pending_rank = first_four(pending);
    port_free = ~irefile_live;
    for (int q = 0; q < PORTS; q++) begin
      free_before[q] = 2'd0;
      for (int j = 0; j < q; j++) begin
        free_before[q] = free_before[q] + 2'(port_free[j]);
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      port_entry[q] = pending_rank[free_before[q]] & {WINDOW_DEPTH{port_free[q] & !flush_q}};
    end
    port_entry[0] = port_entry[0] | (youngest & {WINDOW_DEPTH{escape_take}});
    refile_take = '0;
    for (int q = 0; q < PORTS; q++) begin
      refile_take = refile_take | port_entry[q];
    end
  end

  // Gather refile port contents
  logic [PORTS-1:0] port_used;
  logic [PORTS-1:0][NRB_ID_W-1:0] port_id;
  logic [PORTS-1:0][TAG_W-1:0] port_dest;
  logic [PORTS-1:0] port_dest_valid;
  logic [PORTS-1:0][LAT_W-1:0] port_lat;
  logic [PORTS-1:0] port_park;
  logic [PORTS-1:0][TAG_W-1:0] port_wait_tag;
  logic [PORTS-1:0] port_wait_none;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      port_park[q] = |(port_entry[q] & refile_park);
      port_wait_tag[q] = '0;
      port_wait_none[q] = 1'b0;
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        port_wait_tag[q] = port_wait_tag[q] | ({TAG_W{port_entry[q][e]}} & refile_wait_tag[e]);
        port_wait_none[q] = port_wait_none[q] | (port_entry[q][e] & refile_wait_none[e]);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      port_used[q] = irefile_live[q] | (|port_entry[q]);
      port_id[q] = {NRB_ID_W{irefile_live[q]}} & irefile_id_q[q];
      port_dest[q] = {TAG_W{irefile_live[q]}} & irefile_dest_q[q];
      port_dest_valid[q] = irefile_live[q] & irefile_dest_valid_q[q];
      port_lat[q] = {LAT_W{irefile_live[q]}} & irefile_lat_q[q];
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        port_id[q] = port_id[q] | ({NRB_ID_W{port_entry[q][e]}} & refile_id[e]);
        port_dest[q] = port_dest[q] | ({TAG_W{port_entry[q][e]}} & refile_dest[e]);
        port_dest_valid[q] = port_dest_valid[q] | (port_entry[q][e] & refile_dest_valid[e]);
        port_lat[q] = port_lat[q] | ({LAT_W{port_entry[q][e]}} & refile_lat[e]);
      end
    end
  end

  // Refile at now + load_miss, never before now + 1, unless parked
  // The room is the latency that still fits before now + 63.
  logic [MISS_W-1:0]  miss_ahead;
  logic [STAMP_W-1:0] miss_stamp;
  logic [MISS_W-1:0]  room;

  always_comb begin
    miss_ahead = cfg.load_miss | MISS_W'(cfg.load_miss == '0);
    miss_stamp = now + STAMP_W'(miss_ahead);
    room = MISS_W'(MAX_AHEAD) - miss_ahead;
  end

  // Register the refile ports
  // A refile reaches its bank in the cycle after it is chosen, so the window's pick ends at these flops. The
  // entry stays in flight and out of every window slot meanwhile, so nothing else touches it, and a flush in
  // the cycle the refile is sent frees the entry in its bank all the same.
  logic [PORTS-1:0]                 port_used_q;
  logic [PORTS-1:0][NRB_ID_W-1:0]   port_id_q;
  logic [STAMP_W-1:0]               refile_stamp_q;
  logic [MISS_W-1:0]                room_q;
  logic [PORTS-1:0]                 dest_write_q;
  logic [PORTS-1:0][TAG_W-1:0]      dest_tag_q;
  logic [PORTS-1:0][LAT_W-1:0]      dest_lat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_used_q <= '0;
      dest_write_q <= '0;
    end else begin
      port_used_q <= port_used;
      dest_write_q <= port_used & port_dest_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id_q <= port_id;
    refile_stamp_q <= miss_stamp;
    room_q <= room;
    dest_tag_q <= port_dest;
    dest_lat_q <= port_lat;
  end

  // Park the entries that wait for a late source
  // A parked entry stays out of promotion until a wakeup of a register that a parked op waits for, which the
  // scoreboard reports from a flop in the next cycle. The scoreboard marks the awaited register as the refile
  // lands, so a wakeup in the cycle of the choice is compared here, and a source that woke before it leaves nothing
  // to wait for. Either one wakes every parked entry in the next cycle.
  logic [PORTS-1:0]                 park_q;
  logic [PORTS-1:0][TAG_W-1:0]      wait_tag_q;
  logic [PORTS-1:0]                 wait_none_q;
  logic [PORTS-1:0]                 wb1_valid_q;
  logic [PORTS-1:0][TAG_W-1:0]      wb1_tag_q;
  logic [PORTS-1:0]                 race;
  logic                             race_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_q <= '0;
      wb1_valid_q <= '0;
    end else begin
      park_q <= port_used & port_park;
      wb1_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_tag_q <= port_wait_tag;
    wait_none_q <= port_wait_none;
    wb1_tag_q <= wb_tag;
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic woke;
      woke = wait_none_q[q];
      for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
        woke = woke | (wake1_valid_q[pipe] & (wake1_tag_q[pipe] == wait_tag_q[q]));
      end
      for (int port = 0; port < PORTS; port++) begin
        woke = woke | (wb1_valid_q[port] & (wb1_tag_q[port] == wait_tag_q[q]));
      end
      race[q] = park_q[q] & woke;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      race_q <= 1'b0;
    end else begin
      race_q <= |race;
    end
  end

  assign refile_parked = park_q;
  assign unpark = awaited_woken | race_q;
  assign await_en = park_q & ~wait_none_q;
  assign await_tag = wait_tag_q;

  always_comb begin
    refile_stamp = refile_stamp_q;
    for (int q = 0; q < PORTS; q++) begin
      refile_idx[q] = port_id_q[q][BANK_IDX_W-1:0];
      for (int b = 0; b < BANKS; b++) begin
        refile_en[b][q] = port_used_q[q] & (port_id_q[q][NRB_ID_W-1:BANK_IDX_W] == BANK_W'(b));
      end
    end
  end

  // Register the missed loads
  // The late cancel meets only a gate in front of these flops. Their table writes are ordered in the next
  // cycle with the refiles chosen in the cancel cycle, at the stamp of that cycle.
  logic [LOAD_PIPES-1:0]            missed_q;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] missed_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      missed_q <= '0;
    end else begin
      missed_q <= miss;
    end
  end

  always_ff @(posedge clk) begin
    missed_tag_q <= wake2_tag_q;
  end

  // Announce the refiled destinations, whose consumers now wait for a missed load
  assign late_valid = dest_write_q;
  assign late_tag = dest_tag_q;

  // Stamp the refiled destinations, clamped to now + 63 of the cycle they were chosen
  logic [PORTS-1:0][STAMP_W-1:0] sent_stamp;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      if (MISS_W'(dest_lat_q[q]) > room_q) begin
        sent_stamp[q] = refile_stamp_q + STAMP_W'(room_q);
      end else begin
        sent_stamp[q] = refile_stamp_q + STAMP_W'(dest_lat_q[q]);
      end
    end
  end

  // Take the first two destinations in port order
  logic [1:0] dest_found;
  logic [1:0][TAG_W-1:0] dest_tag;
  logic [1:0][STAMP_W-1:0] dest_stamp;

  always_comb begin
    dest_found = '0;
    dest_tag = '0;
    dest_stamp = '0;
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (dest_write_q[q]) begin
        dest_found[1] = dest_found[0];
        dest_tag[1] = dest_tag[0];
        dest_stamp[1] = dest_stamp[0];
        dest_found[0] = 1'b1;
        dest_tag[0] = dest_tag_q[q];
        dest_stamp[0] = sent_stamp[q];
      end
    end
  end

  // Order table writes with missed loads first
  logic [1:0] table_en;
  logic [1:0][TAG_W-1:0] table_tag;
  logic [1:0][STAMP_W-1:0] table_stamp;

  always_comb begin
    table_en[0] = missed_q[0] | missed_q[1] | dest_found[0];
    table_en[1] = (missed_q[0] & missed_q[1]) | ((missed_q[0] | missed_q[1]) & dest_found[0]) | dest_found[1];
    if (missed_q[0]) begin
      table_tag[0] = missed_tag_q[0];
      table_stamp[0] = refile_stamp_q;
    end else if (missed_q[1]) begin
      table_tag[0] = missed_tag_q[1];
      table_stamp[0] = refile_stamp_q;
    end else begin
      table_tag[0] = dest_tag[0];
      table_stamp[0] = dest_stamp[0];
    end
    if (missed_q[0] & missed_q[1]) begin
      table_tag[1] = missed_tag_q[1];
      table_stamp[1] = refile_stamp_q;
    end else if (missed_q[0] | missed_q[1]) begin
      table_tag[1] = dest_tag[0];
      table_stamp[1] = dest_stamp[0];
    end else begin
      table_tag[1] = dest_tag[1];
      table_stamp[1] = dest_stamp[1];
    end
  end

  // Register the table writes
  // The table lies across the floorplan, so its recovery writes leave from flops one cycle later.
  logic [1:0] rec_wr_en_q;
  logic [1:0][TAG_W-1:0] rec_wr_tag_q;
  logic [1:0][STAMP_W-1:0] rec_wr_stamp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_wr_en_q <= '0;
    end else begin
      rec_wr_en_q <= table_en;
    end
  end

  always_ff @(posedge clk) begin
    rec_wr_tag_q <= table_tag;
    rec_wr_stamp_q <= table_stamp;
  end

  assign rec_wr_en = rec_wr_en_q;
  assign rec_wr_tag = rec_wr_tag_q;
  assign rec_wr_stamp = rec_wr_stamp_q;

  // Count cancelled and refiled ops
  always_comb begin
    cancelled = count_ones({hit, irefile_q});
    refiled = 3'(port_used_q[0]) + 3'(port_used_q[1]) + 3'(port_used_q[2]) + 3'(port_used_q[3]);
  end

endmodule
