// Wakeup-select window and issue registers

module fps_window
  import fps_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic clk,
  input  logic rst,

  // Promotion, P3
  output logic [LANES-1:0] slot_free,
  input  logic [LANES-1:0] p3_write,
  input  logic [LANES-1:0][1:0] p3_slot,
  input  logic [LANES-1:0][1:0] p3_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][PAYLOAD_W-1:0] p3_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][AGE_W-1:0] p3_age,
  input  logic [LANES-1:0][NRB_ID_W-1:0] p3_nrb_id,
  input  logic [LANES-1:0][2:0] p3_ready,
  input  logic [LANES-1:0][2:0] p3_late,
  input  logic [LANES-1:0][2:0] p3_load,
  input  logic [LANES-1:0][LOAD_PIPES-1:0] p3_mark1,
  input  logic [LANES-1:0][LOAD_PIPES-1:0] p3_mark2,
  input  logic [LANES-1:0][LAT_W-1:0] p3_lat,
  input  logic p3_hold,

  // Wakeup and cancel
  input  logic [PORTS-1:0] wb_valid,
  input  logic [PORTS-1:0][TAG_W-1:0] wb_tag,
  input  logic [LOAD_PIPES-1:0] lsu_wake_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0] lsu_wake_tag,
  input  logic [LOAD_PIPES-1:0] lsu_cancel,
  input  logic [PORTS-1:0] late_valid,
  input  logic [PORTS-1:0][TAG_W-1:0] late_tag,

  // Flush
  input  logic flush_q,
  input  logic [AGE_W-1:0] flush_age_q,

  // Calendars
  input  logic [PORTS-1:0][31:0] busy,
  output logic [PORTS-1:0] mark,
  output logic [PORTS-1:0][LAT_W-1:0] mark_lat,

  // Issue
  output logic [PORTS-1:0] iss_valid,
  output logic [PORTS-1:0][ISS_W-1:0] iss_uop,
  output logic lsu_std_valid,
  output logic [TAG_W-1:0] lsu_std_tag,
  output logic [AGE_W-1:0] lsu_std_age,

  // NRB release
  output logic [PORTS-1:0] release_en,
  output logic [PORTS-1:0][NRB_ID_W-1:0] release_id,

  // Recovery, window entries
  output logic [WINDOW_DEPTH-1:0] hit,
  output logic [WINDOW_DEPTH-1:0] pending,
  output logic [WINDOW_DEPTH-1:0][NRB_ID_W-1:0] refile_id,
  output logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_dest,
  output logic [WINDOW_DEPTH-1:0] refile_dest_valid,
  output logic [WINDOW_DEPTH-1:0][LAT_W-1:0] refile_lat,
  output logic [WINDOW_DEPTH-1:0] refile_park,
  output logic [WINDOW_DEPTH-1:0][TAG_W-1:0] refile_wait_tag,
  output logic [WINDOW_DEPTH-1:0] refile_wait_none,
  output logic [WINDOW_DEPTH-1:0] youngest,
  output logic full,
  output logic requested,
  input  logic [WINDOW_DEPTH-1:0] refile_take,
  input  logic escape_arm,
  input  logic escape_take,

  // Recovery, I stage
  output logic [PORTS-1:0] irefile_en,
  output logic [PORTS-1:0][NRB_ID_W-1:0] irefile_id,
  output logic [PORTS-1:0][TAG_W-1:0] irefile_dest,
  output logic [PORTS-1:0] irefile_dest_valid,
  output logic [PORTS-1:0][LAT_W-1:0] irefile_lat,
  output logic [PORTS-1:0][AGE_W-1:0] irefile_age,

  // Counters
  output logic [PORTS-1:0] issued
);

  // Keep payload bits 45 to 7 in each entry
  localparam int FIELD_W = PAYLOAD_W - P_SRC2_LSB;
  localparam int F_CLASS_LSB = P_OP_LSB + 3 - P_SRC2_LSB;
  localparam int F_DST_LSB = P_DST_LSB - P_SRC2_LSB;
  localparam int F_SRC0_LSB = P_SRC0_LSB - P_SRC2_LSB;
  localparam int F_SRC1_LSB = P_SRC1_LSB - P_SRC2_LSB;
  localparam int F_SRC2_LSB = 0;
  localparam int STD_PORT = 3;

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

  // Hold entry state
  logic [WINDOW_DEPTH-1:0] valid_q;
  logic [WINDOW_DEPTH-1:0] pending_q;
  logic [WINDOW_DEPTH-1:0] park_q;
  logic [WINDOW_DEPTH-1:0] hit_q;
  logic [WINDOW_DEPTH-1:0] grant_q;
  logic [WINDOW_DEPTH-1:0][1:0] port_q;
  logic [WINDOW_DEPTH-1:0][2:0] ready_q;
  logic [WINDOW_DEPTH-1:0][2:0] late_q;
  logic [WINDOW_DEPTH-1:0][2:0] load_q;
  logic [WINDOW_DEPTH-1:0] settle_q;
  logic [WINDOW_DEPTH-1:0][LOAD_PIPES-1:0] mark1_q;
  logic [WINDOW_DEPTH-1:0][LOAD_PIPES-1:0] mark2_q;
  logic [WINDOW_DEPTH-1:0][FIELD_W-1:0] field_q;
  logic [WINDOW_DEPTH-1:0][AGE_W-1:0] age_q;
  logic [WINDOW_DEPTH-1:0] dest_valid_q;
  logic [WINDOW_DEPTH-1:0][LAT_W-1:0] lat_q;
  logic [WINDOW_DEPTH-1:0][NRB_ID_W-1:0] nrb_id_q;

  // Decode sources and class
  logic [WINDOW_DEPTH-1:0][2:0][TAG_W-1:0] source;
  logic [WINDOW_DEPTH-1:0] store;
  logic [WINDOW_DEPTH-1:0] divide;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      source[e][0] = field_q[e][F_SRC0_LSB +: TAG_W];
      source[e][1] = field_q[e][F_SRC1_LSB +: TAG_W];
      source[e][2] = field_q[e][F_SRC2_LSB +: TAG_W];
      store[e] = field_q[e][F_CLASS_LSB +: 3] == CLASS_STD;
      divide[e] = (port_q[e] == 2'(STD_PORT)) & !store[e];
    end
  end

  // Offer the first four free slots
  logic [3:0][WINDOW_DEPTH-1:0] free_slot;

  always_comb begin
    free_slot = first_four(~valid_q);
    for (int r = 0; r < LANES; r++) begin
      slot_free[r] = |free_slot[r];
    end
  end

  // Write P3 lanes into the offered slots
  // Each lane takes the free slot of its rank among the valid P3 lanes, as one-hot rather than as an index.
  logic [WINDOW_DEPTH-1:0][LANES-1:0] write_lane;
  logic [WINDOW_DEPTH-1:0] write;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      for (int l = 0; l < LANES; l++) begin
        write_lane[e][l] = p3_write[l] & free_slot[p3_slot[l]][e];
      end
      write[e] = |write_lane[e];
    end
  end

  // Drop entries younger than the flush
  logic [WINDOW_DEPTH-1:0] flush_kill;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      flush_kill[e] = flush_q & younger(age_q[e], flush_age_q);
    end
  end

  // Order new lanes against entries and each other
  logic [LANES-1:0][LANES-1:0] lane_older;
  logic [WINDOW_DEPTH-1:0][LANES-1:0] lane_ahead;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        lane_older[l][m] = younger(p3_age[m], p3_age[l]);
      end
    end
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_ahead[e][l] = write[e] ? |(write_lane[e] & lane_older[l]) : younger(age_q[e], p3_age[l]);
      end
    end
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < WINDOW_DEPTH; j++) begin : g_pair
      logic older_q;

      // Rewrite the pair when either entry is written
      always_ff @(posedge clk) begin
        if (write[i]) begin
          older_q <= |(write_lane[i] & lane_ahead[j]);
        end else if (write[j]) begin
          older_q <= !(|(write_lane[j] & lane_ahead[i]));
        end
      end

      assign older[i][j] = older_q;
      assign older[j][i] = !older_q;
    end
  end

  // Find the youngest valid entry
  // The order bits of a free slot are stale, so only valid entries take part.
  always_comb begin
    full = &valid_q;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      youngest[e] = valid_q[e] & !(|(older[e] & valid_q));
    end
  end

  // Select the granted entries in I
  logic [PORTS-1:0][WINDOW_DEPTH-1:0] issue_select;
  logic [PORTS-1:0] i_valid;
  logic [PORTS-1:0][FIELD_W-1:0] i_field;
  logic [PORTS-1:0][AGE_W-1:0] i_age;
  logic [PORTS-1:0][LAT_W-1:0] i_lat;
  logic [PORTS-1:0][NRB_ID_W-1:0] i_nrb_id;
  logic [PORTS-1:0] i_dest_valid;
  logic [PORTS-1:0] i_flush;
  logic [PORTS-1:0] i_flag;
  logic [PORTS-1:0][LOAD_PIPES-1:0] i_mark2;
  logic [PORTS-1:0] i_store;
  logic [PORTS-1:0] i_reserve;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      i_field[p] = '0;
      i_age[p] = '0;
      i_lat[p] = '0;
      i_nrb_id[p] = '0;
      i_dest_valid[p] = 1'b0;
      i_flush[p] = 1'b0;
      i_flag[p] = 1'b0;
      i_mark2[p] = '0;
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        issue_select[p][e] = grant_q[e] & (port_q[e] == 2'(p));
        i_field[p] = i_field[p] | ({FIELD_W{issue_select[p][e]}} & field_q[e]);
        i_age[p] = i_age[p] | ({AGE_W{issue_select[p][e]}} & age_q[e]);
        i_lat[p] = i_lat[p] | ({LAT_W{issue_select[p][e]}} & lat_q[e]);
        i_nrb_id[p] = i_nrb_id[p] | ({NRB_ID_W{issue_select[p][e]}} & nrb_id_q[e]);
        i_dest_valid[p] = i_dest_valid[p] | (issue_select[p][e] & dest_valid_q[e]);
        i_flush[p] = i_flush[p] | (issue_select[p][e] & flush_kill[e]);
        i_flag[p] = i_flag[p] | (issue_select[p][e] & hit_q[e]);
        i_mark2[p] = i_mark2[p] | ({LOAD_PIPES{issue_select[p][e]}} & mark2_q[e]);
      end
      i_valid[p] = |issue_select[p];
      i_store[p] = (p == STD_PORT) && (i_field[p][F_CLASS_LSB +: 3] == CLASS_STD);
      i_reserve[p] = i_valid[p] & !i_store[p];
    end
  end

  // Add the slot claimed by the op in I
  logic [PORTS-1:0][31:0] busy_ahead;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      busy_ahead[p] = busy[p];
      for (int k = 0; k + 1 < 32; k++) begin
        busy_ahead[p][k] = busy[p][k] | (i_reserve[p] & (i_lat[p] == LAT_W'(k + 1)));
      end
    end
  end

  // Track the divider
  logic [LAT_W-1:0] divide_count_q;
  logic divide_live_q;
  logic divide_free;

  assign divide_free = ((divide_count_q == '0) | !divide_live_q) & !i_reserve[STD_PORT];

  // Qualify requests from flops
  logic [WINDOW_DEPTH-1:0] base;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] ahead;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      base[e] = valid_q[e] & !pending_q[e] & !flush_kill[e];
      base[e] = base[e] & (store[e] | !busy_ahead[port_q[e]][lat_q[e]]);
      base[e] = base[e] & (!divide[e] | divide_free);
      base[e] = base[e] & !(escape_arm & youngest[e]);
    end
  end

  // Order the requests of each port, oldest first
  // On port 3 a divide goes ahead of store data. Dispatch chains each divide's predicted pick from the one
  // before, so a divide that loses a cycle to a store delays every later divide, and a late store delays nothing.
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        ahead[e][j] = (port_q[j] == port_q[e]) & ((divide[j] != divide[e]) ? divide[j] : older[j][e]);
      end
    end
  end

  // Compare sources with wakeup tags
  logic [WINDOW_DEPTH-1:0][2:0] wb_match;
  logic [WINDOW_DEPTH-1:0][2:0] lsu_match;
  logic [WINDOW_DEPTH-1:0][2:0] late_match;
  logic [WINDOW_DEPTH-1:0][LOAD_PIPES-1:0] lsu_mark;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      lsu_mark[e] = '0;
      for (int s = 0; s < 3; s++) begin
        wb_match[e][s] = 1'b0;
        late_match[e][s] = 1'b0;
        for (int w = 0; w < PORTS; w++) begin
          wb_match[e][s] = wb_match[e][s] | (wb_valid[w] & (wb_tag[w] == source[e][s]));
          late_match[e][s] = late_match[e][s] | (late_valid[w] & (late_tag[w] == source[e][s]));
        end
        lsu_match[e][s] = 1'b0;
        for (int p = 0; p < LOAD_PIPES; p++) begin
          lsu_match[e][s] = lsu_match[e][s] | (lsu_wake_valid[p] & (lsu_wake_tag[p] == source[e][s]));
          lsu_mark[e][p] = lsu_mark[e][p] | (lsu_wake_valid[p] & (lsu_wake_tag[p] == source[e][s]) & !ready_q[e][s]);
        end
      end
    end
  end

  // Pick the oldest request per port
  logic [WINDOW_DEPTH-1:0] request;
  logic [WINDOW_DEPTH-1:0] grant;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      request[e] = base[e] & (&(ready_q[e] | wb_match[e]));
    end
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      grant[e] = request[e] & !(|(request & ahead[e]));
    end
    requested = |request;
  end

  // Match marks against cancels
  logic [WINDOW_DEPTH-1:0] cancel_hit;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      cancel_hit[e] = |(mark2_q[e] & lsu_cancel);
    end
  end

  // Find entries that wait on a stale prediction
  // A prediction that is right wakes every source by the entry's first cycle in the window. An entry with a
  // source still not ready after that cycle is refiled when the source is late (a missed load or a refiled
  // producer), or when P3 held in the last cycle, so that waiting ops never keep newer ones out of the window.
  logic [WINDOW_DEPTH-1:0] stale;
  logic press_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      press_q <= 1'b0;
    end else begin
      press_q <= p3_hold;
    end
  end

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      logic [2:0] waiting;
      waiting = ~ready_q[e] & ~wb_match[e] & ~lsu_match[e];
      stale[e] = valid_q[e] & !settle_q[e] & |((late_q[e] | ({3{press_q}} & load_q[e])) & waiting);
    end
  end

  // Update entry control
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      park_q <= '0;
      hit_q <= '0;
      grant_q <= '0;
    end else begin
      valid_q <= write | (valid_q & ~grant & ~refile_take & ~({WINDOW_DEPTH{escape_take}} & youngest) & ~flush_kill);
      pending_q <= ~write & (pending_q | cancel_hit | stale);
      park_q <= ~write & (park_q | (stale & ~pending_q & ~cancel_hit));
      hit_q <= valid_q & ~pending_q & ~flush_kill & cancel_hit;
      grant_q <= grant;
    end
  end

  // Steer P3 lanes to entries
  logic [WINDOW_DEPTH-1:0][1:0] in_port;
  logic [WINDOW_DEPTH-1:0][FIELD_W-1:0] in_field;
  logic [WINDOW_DEPTH-1:0][AGE_W-1:0] in_age;
  logic [WINDOW_DEPTH-1:0] in_dest_valid;
  logic [WINDOW_DEPTH-1:0][LAT_W-1:0] in_lat;
  logic [WINDOW_DEPTH-1:0][NRB_ID_W-1:0] in_nrb_id;
  logic [WINDOW_DEPTH-1:0][2:0] in_ready;
  logic [WINDOW_DEPTH-1:0][2:0] in_late;
  logic [WINDOW_DEPTH-1:0][2:0] in_load;
  logic [WINDOW_DEPTH-1:0][LOAD_PIPES-1:0] in_mark1;
  logic [WINDOW_DEPTH-1:0][LOAD_PIPES-1:0] in_mark2;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      in_port[e] = '0;
      in_field[e] = '0;
      in_age[e] = '0;
      in_dest_valid[e] = 1'b0;
      in_lat[e] = '0;
      in_nrb_id[e] = '0;
      in_ready[e] = '0;
      in_late[e] = '0;
      in_load[e] = '0;
      in_mark1[e] = '0;
      in_mark2[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        in_port[e] = in_port[e] | ({2{write_lane[e][l]}} & p3_port[l]);
        in_field[e] = in_field[e] | ({FIELD_W{write_lane[e][l]}} & p3_payload[l][PAYLOAD_W-1:P_SRC2_LSB]);
        in_age[e] = in_age[e] | ({AGE_W{write_lane[e][l]}} & p3_age[l]);
        in_dest_valid[e] = in_dest_valid[e] | (write_lane[e][l] & p3_payload[l][P_DVALID]);
        in_lat[e] = in_lat[e] | ({LAT_W{write_lane[e][l]}} & p3_lat[l]);
        in_nrb_id[e] = in_nrb_id[e] | ({NRB_ID_W{write_lane[e][l]}} & p3_nrb_id[l]);
        in_ready[e] = in_ready[e] | ({3{write_lane[e][l]}} & p3_ready[l]);
        in_late[e] = in_late[e] | ({3{write_lane[e][l]}} & p3_late[l]);
        in_load[e] = in_load[e] | ({3{write_lane[e][l]}} & p3_load[l]);
        in_mark1[e] = in_mark1[e] | ({LOAD_PIPES{write_lane[e][l]}} & p3_mark1[l]);
        in_mark2[e] = in_mark2[e] | ({LOAD_PIPES{write_lane[e][l]}} & p3_mark2[l]);
      end
    end
  end

  // Store entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      if (write[e]) begin
        port_q[e] <= in_port[e];
        field_q[e] <= in_field[e];
        age_q[e] <= in_age[e];
        dest_valid_q[e] <= in_dest_valid[e];
        lat_q[e] <= in_lat[e];
        load_q[e] <= in_load[e];
        nrb_id_q[e] <= in_nrb_id[e];
      end
    end
  end

  // Update ready bits and marks
  // The LSU match enters at the last gate, because it arrives late in the cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      ready_q[e] <= (write[e] ? in_ready[e] : (ready_q[e] | wb_match[e])) | ({3{!write[e]}} & lsu_match[e]);
      late_q[e] <= write[e] ? in_late[e] : (late_q[e] | (late_match[e] & ~ready_q[e]));
      settle_q[e] <= write[e];
      mark1_q[e] <= write[e] ? in_mark1[e] : lsu_mark[e];
      mark2_q[e] <= write[e] ? in_mark2[e] : mark1_q[e];
    end
  end

  // Name the source that a parked entry waits for
  // The first late or load source that is not ready is named. None is left when the source woke since the entry
  // went stale, and recovery then wakes the parked entries at once.
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      logic [2:0] awaited;
      awaited = ~ready_q[e] & (late_q[e] | load_q[e]);
      refile_wait_none[e] = ~|awaited;
      refile_wait_tag[e] = awaited[0] ? source[e][0] : awaited[1] ? source[e][1] : source[e][2];
    end
  end

  // Resolve the op in I
  logic [PORTS-1:0] i_hit;
  logic [PORTS-1:0] i_issue;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      i_hit[p] = i_flag[p] | (|(i_mark2[p] & lsu_cancel));
      i_issue[p] = i_valid[p] & !i_flush[p] & !i_hit[p];
      mark[p] = i_issue[p] & !i_store[p];
      mark_lat[p] = i_lat[p];
      irefile_en[p] = i_valid[p] & !i_flush[p] & i_hit[p];
      irefile_id[p] = i_nrb_id[p];
      irefile_dest[p] = i_field[p][F_DST_LSB +: TAG_W];
      irefile_dest_valid[p] = i_dest_valid[p];
      irefile_lat[p] = i_lat[p];
      irefile_age[p] = i_age[p];
    end
  end

  // Load the divider count from every divide in I
  // A cancel or flush in I clears only the live bit, which keeps the late cancel out of the count's load mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count_q <= '0;
      divide_live_q <= 1'b0;
    end else if (i_reserve[STD_PORT]) begin
      divide_count_q <= i_lat[STD_PORT] - LAT_W'(2);
      divide_live_q <= !i_flush[STD_PORT] & !i_hit[STD_PORT];
    end else if (divide_count_q != '0) begin
      divide_count_q <= divide_count_q - LAT_W'(1);
    end
  end

  // Register issue and NRB release
  logic [PORTS-1:0] iss_valid_q;
  logic [PORTS-1:0][ISS_W-1:0] iss_uop_q;
  logic lsu_std_valid_q;
  logic [TAG_W-1:0] lsu_std_tag_q;
  logic [AGE_W-1:0] lsu_std_age_q;
  logic [PORTS-1:0] release_en_q;
  logic [PORTS-1:0][NRB_ID_W-1:0] release_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid_q <= '0;
      lsu_std_valid_q <= 1'b0;
      release_en_q <= '0;
    end else begin
      iss_valid_q <= mark;
      lsu_std_valid_q <= i_issue[STD_PORT] & i_store[STD_PORT];
      release_en_q <= i_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      iss_uop_q[p] <= {i_field[p], i_age[p]};
      release_id_q[p] <= i_nrb_id[p];
    end
    lsu_std_tag_q <= i_field[STD_PORT][F_SRC0_LSB +: TAG_W];
    lsu_std_age_q <= i_age[STD_PORT];
  end

  // Drive outputs
  always_comb begin
    iss_valid = iss_valid_q;
    iss_uop = iss_uop_q;
    lsu_std_valid = lsu_std_valid_q;
    lsu_std_tag = lsu_std_tag_q;
    lsu_std_age = lsu_std_age_q;
    release_en = release_en_q;
    release_id = release_id_q;
    issued = iss_valid_q;
    issued[STD_PORT] = iss_valid_q[STD_PORT] | lsu_std_valid_q;
    hit = hit_q & ~grant_q;
    pending = valid_q & pending_q & ~flush_kill;
    refile_park = park_q;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      refile_id[e] = nrb_id_q[e];
      refile_dest[e] = field_q[e][F_DST_LSB +: TAG_W];
      refile_dest_valid[e] = dest_valid_q[e];
      refile_lat[e] = lat_q[e];
    end
  end

endmodule
