// Dispatch pipeline

module fps_dispatch
  import fps_pkg::*;
#(
  localparam int SOURCES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // Rename
  input  logic [LANES-1:0]                      ren_valid,
  input  logic [LANES-1:0][UOP_W-1:0]           ren_uop,
  output logic                                  ren_stall,

  // Flush
  input  logic                                  flush_valid,
  input  logic [AGE_W-1:0]                      flush_age,
  output logic                                  flush_q,
  output logic [AGE_W-1:0]                      flush_age_q,

  // Cycle counter
  output logic [STAMP_W-1:0]                    now,

  // Configuration
  input  logic                                  cfg_valid,
  input  logic [LAT_W-1:0]                      load_hit,
  input  logic [3:0][LAT_W-1:0]                 div_lat,
  input  logic [7:0][LAT_W-1:0]                 class_lat,

  // Ready-time table
  output logic [LANES*SOURCES-1:0][TAG_W-1:0]   table_rd_tag,
  input  logic [LANES*SOURCES-1:0][STAMP_W-1:0] table_rd_stamp,
  input  logic [LANES*SOURCES-1:0]              table_rd_passed,
  output logic [LANES-1:0]                      table_wr_en,
  output logic [LANES-1:0][TAG_W-1:0]           table_wr_tag,
  output logic [LANES-1:0][STAMP_W-1:0]         table_wr_stamp,

  // Scoreboard
  output logic [LANES-1:0]                      d4_clr_en,
  output logic [LANES-1:0][TAG_W-1:0]           d4_clr_tag,

  // NRB banks
  output logic [BANKS-1:0]                      bank_wr_en,
  output logic [BANKS-1:0][BANK_IDX_W-1:0]      bank_wr_idx,
  output logic [BANKS-1:0][STAMP_W-1:0]         bank_wr_stamp,
  output logic [BANKS-1:0][AGE_W-1:0]           bank_wr_age,
  output logic [BANKS-1:0][PAYLOAD_W-1:0]       bank_wr_payload,
  input  logic [BANKS-1:0][BANK_IDX_W:0]        bank_free_count,
  input  logic [BANKS-1:0][BANK_IDX_W-1:0]      bank_free_idx,

  // Counter events
  output logic [2:0]                            dispatched,
  output logic                                  stalled
);

  // The divider-free cycle is handled as a fourth source of a divide.
  localparam int NEEDS = SOURCES + 1;
  localparam int DIVIDER = SOURCES;
  localparam int OFFSET_W = STAMP_W - 1;
  localparam int SUM_W = 7;
  localparam int STEP_W = 8;
  localparam int TERM_W = 9;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int MASKS = 1 << (LANES - 1);
  localparam int TERMS = 2 * LANES;
  localparam int PAIR_RESERVE = 6;
  localparam int CLASS_LSB = P_OP_LSB + 3;

  // Ages lie within 255 of each other, so the sign of the distance orders them.
  function automatic logic is_younger(logic [AGE_W-1:0] op_age, logic [AGE_W-1:0] reference);
    logic [AGE_W-1:0] distance;
    distance = op_age - reference;
    return (distance != '0) & ~distance[AGE_W-1];
  endfunction

  function automatic logic not_before(logic [STAMP_W-1:0] stamp, logic [STAMP_W-1:0] reference);
    logic [STAMP_W-1:0] distance;
    distance = stamp - reference;
    return ~distance[STAMP_W-1];
  endfunction

  function automatic logic [TAG_W-1:0] source_tag(logic [PAYLOAD_W-1:0] payload, int source);
    return payload[P_SRC0_LSB - source * TAG_W +: TAG_W];
  endfunction

  // A store-data op never writes a register, whatever its destination bit says.
  function automatic logic writes_dest(logic [PAYLOAD_W-1:0] payload);
    return payload[P_DVALID] & (payload[CLASS_LSB +: 3] != CLASS_STD);
  endfunction

  function automatic logic [LANES-1:0] youngest(logic [LANES-1:0] hits);
    logic [LANES-1:0] above;
    above = '0;
    for (int lane = LANES - 2; lane >= 0; lane--) begin
      above[lane] = above[lane + 1] | hits[lane + 1];
    end
    return hits & ~above;
  endfunction

  function automatic int pair_index(int older, int lane);
    return lane * (lane - 1) / 2 + older;
  endfunction

  function automatic int lowest_lane(int mask);
    int lowest;
    lowest = LANES;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (mask[lane]) begin
        lowest = lane;
      end
    end
    return lowest;
  endfunction

  // Pick the best valid candidate from a strict order
  function automatic logic [MASKS-1:0] best_path(logic [MASKS-1:0] candidate, logic [MASKS-1:0][MASKS-1:0] beats);
    logic [MASKS-1:0] winner;
    for (int mask = 0; mask < MASKS; mask++) begin
      winner[mask] = candidate[mask];
      for (int other = 0; other < MASKS; other++) begin
        if (other != mask) begin
          winner[mask] = winner[mask] & (~candidate[other] | beats[mask][other]);
        end
      end
    end
    return winner;
  endfunction

  function automatic logic [OFFSET_W-1:0] clamp(logic [TERM_W-1:0] term);
    if (term[TERM_W-1]) begin
      return '0;
    end
    if (term[TERM_W-2:0] > (TERM_W - 1)'(MAX_AHEAD - 1)) begin
      return OFFSET_W'(MAX_AHEAD - 1);
    end
    return term[OFFSET_W-1:0];
  endfunction

  // Pipeline registers
  logic [LANES-1:0]                          d1_valid;
  logic [LANES-1:0][UOP_W-1:0]               d1_uop;
  logic [LANES-1:0]                          d2_valid;
  logic [LANES-1:0][UOP_W-1:0]               d2_uop;
  logic [LANES-1:0][LAT_W-1:0]               d2_latency;
  logic [LANES-1:0][LANES-1:0]               d2_feeds;
  logic [LANES-1:0][LANES-1:0]               d2_link;
  logic [LANES-1:0][NEEDS-1:0]               d2_settled;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    d2_far_pick;
  logic [LANES-1:0]                          d3_valid;
  logic [LANES-1:0][UOP_W-1:0]               d3_uop;
  logic [LANES-1:0][NEEDS-1:0]               d3_latest;
  logic [LANES-1:0][NEEDS-1:0][OFFSET_W-1:0] d3_offset;
  logic [PAIRS-1:0]                          d3_chain_valid;
  logic [PAIRS-1:0][STEP_W-1:0]              d3_chain_issue_step;
  logic [PAIRS-1:0][STEP_W-1:0]              d3_chain_ready_step;
  logic [LANES-1:0][STEP_W-1:0]              d3_own_ready_step;
  logic [LANES-1:0][LANES-1:0]               d3_link_valid;
  logic [LANES-1:0][LANES-1:0][STEP_W-1:0]   d3_link_issue_step;
  logic [LANES-1:0][LANES-1:0][STEP_W-1:0]   d3_link_ready_step;
  logic [LANES-1:0]                          d4_valid;
  logic [LANES-1:0][UOP_W-1:0]               d4_uop;
  logic [LANES-1:0][OFFSET_W-1:0]            d4_issue;
  logic [LANES-1:0][OFFSET_W-1:0]            d4_ready;

  // Divider-free cycle
  logic [STAMP_W-1:0]                        divider_stamp;
  logic                                      divider_passed;

  // D1 signals
  logic [LANES-1:0][PAYLOAD_W-1:0]           d1_payload;
  logic [LANES-1:0]                          d1_divide;
  logic [LANES-1:0]                          d1_producer;
  logic [LANES-1:0][LAT_W-1:0]               latency;
  logic [LANES-1:0][NEEDS-1:0]               need_active;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    own_hit;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    near_hit;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    far_hit;
  logic [LANES-1:0][LANES-1:0]               feeds;
  logic [LANES-1:0][LANES-1:0]               link;
  logic [LANES-1:0][NEEDS-1:0]               settled;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    far_pick;

  // D2 signals
  logic [LANES-1:0][PAYLOAD_W-1:0]           d2_payload;
  logic [LANES-1:0][NEEDS-1:0][STAMP_W-1:0]  need_stamp;
  logic [LANES-1:0][NEEDS-1:0]               need_passed;
  logic [LANES-1:0][NEEDS-1:0]               latest;
  logic [LANES-1:0][NEEDS-1:0][OFFSET_W-1:0] offset;
  logic [MASKS-1:0][SUM_W-1:0]               path_sum;
  logic [MASKS-1:0][MASKS-1:0]               path_beats;
  logic [LANES-1:0][MASKS-1:0]               path_ok;
  logic [MASKS-1:0][STEP_W-1:0]              issue_step;
  logic [LANES-1:0][MASKS-1:0][STEP_W-1:0]   ready_step;
  logic [PAIRS-1:0]                          chain_valid;
  logic [PAIRS-1:0][STEP_W-1:0]              chain_issue_step;
  logic [PAIRS-1:0][STEP_W-1:0]              chain_ready_step;
  logic [LANES-1:0][LANES-1:0]               link_valid;
  logic [LANES-1:0][LANES-1:0][STEP_W-1:0]   link_issue_step;
  logic [LANES-1:0][LANES-1:0][STEP_W-1:0]   link_ready_step;

  // D3 signals
  logic [LANES-1:0][OFFSET_W-1:0]            base;
  logic [LANES-1:0][OFFSET_W-1:0]            issue;
  logic [LANES-1:0][OFFSET_W-1:0]            ready;

  // D4 signals
  logic [LANES-1:0][PAYLOAD_W-1:0]           d4_payload;
  logic [LANES-1:0]                          d4_live;
  logic [LANES-1:0][STAMP_W-1:0]             issue_stamp;
  logic [LANES-1:0][STAMP_W-1:0]             ready_stamp;
  logic [LANES-1:0]                          upper_bank;
  logic [LANES-1:0]                          pair_short;

  // Count cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Register the flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      flush_age_q <= '0;
    end else begin
      flush_q <= flush_valid;
      flush_age_q <= flush_age;
    end
  end

  // Stall when a lane pair runs short of free entries
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [BANK_IDX_W+1:0] pair_free;
      logic [BANK_IDX_W+1:0] pending;
      pair_free = bank_free_count[2 * lane] + bank_free_count[2 * lane + 1];
      pending = (BANK_IDX_W + 2)'(d1_valid[lane]) + (BANK_IDX_W + 2)'(d2_valid[lane])
                + (BANK_IDX_W + 2)'(d3_valid[lane]) + (BANK_IDX_W + 2)'(d4_valid[lane]);
      pair_short[lane] = pair_free < pending + (BANK_IDX_W + 2)'(PAIR_RESERVE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ren_stall <= 1'b1;
    end else begin
      ren_stall <= ~cfg_valid | (|pair_short);
    end
  end

  // Register the rename lanes
  // The group at the pins is never flushed, because rename sends the ops after a flush from the cycle in which the flush acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= '0;
      d1_uop <= '0;
    end else begin
      d1_valid <= ren_valid & ~{LANES{ren_stall}};
      d1_uop <= ren_uop;
    end
  end

  // D1: decode the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d1_payload[lane] = d1_uop[lane][PAYLOAD_W-1:0];
      d1_divide[lane] = d1_payload[lane][CLASS_LSB +: 3] == CLASS_DIV;
      d1_producer[lane] = d1_valid[lane] & writes_dest(d1_payload[lane]);
      case (d1_payload[lane][CLASS_LSB +: 3])
        CLASS_DIV: latency[lane] = div_lat[d1_payload[lane][P_FMT_LSB +: 2]];
        CLASS_STD: latency[lane] = '0;
        CLASS_LOAD: latency[lane] = load_hit;
        default: latency[lane] = class_lat[d1_payload[lane][P_CLASS_LSB +: 3]];
      endcase
    end
  end

  // Match each need against older lanes and the groups that will be in D3 and D4
  // A load is not filed, so its sources and divider need are ignored.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int need = 0; need < NEEDS; need++) begin
        if (need == DIVIDER) begin
          need_active[lane][need] = d1_divide[lane];
        end else begin
          need_active[lane][need] = (d1_payload[lane][CLASS_LSB +: 3] != CLASS_LOAD) & d1_payload[lane][P_SVALID_LSB + need];
        end
        for (int older = 0; older < LANES; older++) begin
          if (need == DIVIDER) begin
            own_hit[lane][need][older] = (older < lane) & d1_valid[older] & d1_divide[older];
            near_hit[lane][need][older] = d2_valid[older] & (d2_uop[older][CLASS_LSB +: 3] == CLASS_DIV);
            far_hit[lane][need][older] = d3_valid[older] & (d3_uop[older][CLASS_LSB +: 3] == CLASS_DIV);
          end else begin
            own_hit[lane][need][older] = (older < lane) & d1_producer[older]
                                         & (d1_payload[older][P_DST_LSB +: TAG_W] == source_tag(d1_payload[lane], need));
            near_hit[lane][need][older] = d2_valid[older] & writes_dest(d2_uop[older][PAYLOAD_W-1:0])
                                          & (d2_uop[older][P_DST_LSB +: TAG_W] == source_tag(d1_payload[lane], need));
            far_hit[lane][need][older] = d3_valid[older] & writes_dest(d3_uop[older][PAYLOAD_W-1:0])
                                         & (d3_uop[older][P_DST_LSB +: TAG_W] == source_tag(d1_payload[lane], need));
          end
        end
      end
    end
  end

  // Sort the needs by where their ready cycle comes from
  always_comb begin
    feeds = '0;
    link = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int need = 0; need < NEEDS; need++) begin
        logic [LANES-1:0] own_pick;
        logic [LANES-1:0] near_pick;
        own_pick = youngest(own_hit[lane][need]);
        near_pick = youngest(near_hit[lane][need]);
        for (int older = 0; older < LANES; older++) begin
          feeds[older][lane] = feeds[older][lane] | (need_active[lane][need] & own_pick[older]);
          link[lane][older] = link[lane][older] | (need_active[lane][need] & ~(|own_hit[lane][need]) & near_pick[older]);
        end
        settled[lane][need] = need_active[lane][need] & ~(|own_hit[lane][need]) & ~(|near_hit[lane][need]);
        far_pick[lane][need] = youngest(far_hit[lane][need]);
      end
    end
  end

  // D1 to D2
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= '0;
      d2_uop <= '0;
      d2_latency <= '0;
      d2_feeds <= '0;
      d2_link <= '0;
      d2_settled <= '0;
      d2_far_pick <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        d2_valid[lane] <= d1_valid[lane] & ~(flush_q & is_younger(d1_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      end
      d2_uop <= d1_uop;
      d2_latency <= latency;
      d2_feeds <= feeds;
      d2_link <= link;
      d2_settled <= settled;
      d2_far_pick <= far_pick;
    end
  end

  // D2: read the table for every source
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d2_payload[lane] = d2_uop[lane][PAYLOAD_W-1:0];
      for (int source = 0; source < SOURCES; source++) begin
        table_rd_tag[lane * SOURCES + source] = source_tag(d2_payload[lane], source);
      end
    end
  end

  // Take the ready cycles of the group in D4 in place of the table
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int need = 0; need < NEEDS; need++) begin
        logic from_far;
        from_far = |d2_far_pick[lane][need];
        need_stamp[lane][need] = '0;
        for (int older = 0; older < LANES; older++) begin
          need_stamp[lane][need] = need_stamp[lane][need] | ({STAMP_W{d2_far_pick[lane][need][older]}} & ready_stamp[older]);
        end
        if (need == DIVIDER) begin
          if (!from_far) begin
            need_stamp[lane][need] = divider_stamp;
          end
          need_passed[lane][need] = ~from_far & divider_passed;
        end else begin
          if (!from_far) begin
            need_stamp[lane][need] = table_rd_stamp[lane * SOURCES + need];
          end
          need_passed[lane][need] = ~from_far & table_rd_passed[lane * SOURCES + need];
        end
      end
    end
  end

  // Find the latest settled need of each lane
  // Stamps within 63 cycles of now are ordered on their own difference, so the compare runs beside the conversion.
  // The pick is applied in D3, which keeps the table read and the compare alone in D2.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [NEEDS-1:0][STAMP_W-1:0] distance;
      logic [NEEDS-1:0]              late;
      logic [NEEDS-1:0][NEEDS-1:0]   beats;
      logic [NEEDS-1:0]              winner;
      for (int need = 0; need < NEEDS; need++) begin
        distance[need] = need_stamp[lane][need] + ~now;
        late[need] = d2_settled[lane][need] & ~need_passed[lane][need] & ~distance[need][STAMP_W-1]
                     & (distance[need][OFFSET_W-1:0] > OFFSET_W'(ISSUE_LEAD));
      end
      for (int need = 0; need < NEEDS; need++) begin
        for (int other = 0; other < NEEDS; other++) begin
          beats[need][other] = (other <= need) | not_before(need_stamp[lane][need], need_stamp[lane][other]);
        end
      end
      for (int need = 0; need < NEEDS; need++) begin
        winner[need] = late[need];
        for (int other = 0; other < NEEDS; other++) begin
          if (other > need) begin
            winner[need] = winner[need] & (~late[other] | beats[need][other]);
          end else if (other < need) begin
            winner[need] = winner[need] & (~late[other] | ~beats[other][need]);
          end
        end
      end
      for (int need = 0; need < NEEDS; need++) begin
        latest[lane][need] = winner[need];
        offset[lane][need] = distance[need][OFFSET_W-1:0];
      end
    end
  end

  // Sum the latencies along every in-group path
  // A path is a set of lanes below the consumer. A superset never has a smaller sum, so only unrelated sets are compared.
  // The steps count from now in D4, one cycle after the base, so each carries a minus one.
  always_comb begin
    for (int mask = 0; mask < MASKS; mask++) begin
      path_sum[mask] = '0;
      for (int lane = 0; lane < LANES - 1; lane++) begin
        if (mask[lane]) begin
          path_sum[mask] = path_sum[mask] + SUM_W'(d2_latency[lane]);
        end
      end
      issue_step[mask] = STEP_W'(path_sum[mask]) - 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_step[lane][mask] = STEP_W'(path_sum[mask]) + STEP_W'(d2_latency[lane]) - 1'b1;
      end
    end
    for (int mask = 0; mask < MASKS; mask++) begin
      for (int other = 0; other < MASKS; other++) begin
        if ((mask & other) == other) begin
          path_beats[mask][other] = 1'b1;
        end else if ((mask & other) == mask) begin
          path_beats[mask][other] = 1'b0;
        end else begin
          path_beats[mask][other] = {path_sum[mask & ~other], (LANES - 1)'(mask)} > {path_sum[other & ~mask], (LANES - 1)'(other)};
        end
      end
    end
  end

  // Check that every step of a path is a dependency
  always_comb begin
    path_ok = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int mask = 1; mask < (1 << lane); mask++) begin
        int previous;
        previous = lowest_lane(mask);
        path_ok[lane][mask] = 1'b1;
        for (int node = previous + 1; node <= lane; node++) begin
          if (node == lane || mask[node]) begin
            path_ok[lane][mask] = path_ok[lane][mask] & d2_feeds[previous][node];
            previous = node;
          end
        end
      end
    end
  end

  // Find the longest path from each older lane and from each lane of the group ahead
  always_comb begin
    chain_valid = '0;
    chain_issue_step = '0;
    chain_ready_step = '0;
    link_valid = '0;
    link_issue_step = '0;
    link_ready_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int older = 0; older < lane; older++) begin
        logic [MASKS-1:0] candidate;
        logic [MASKS-1:0] winner;
        candidate = '0;
        for (int mask = 1; mask < (1 << lane); mask++) begin
          candidate[mask] = path_ok[lane][mask] & (lowest_lane(mask) == older);
        end
        winner = best_path(candidate, path_beats);
        chain_valid[pair_index(older, lane)] = |candidate;
        for (int mask = 0; mask < MASKS; mask++) begin
          chain_issue_step[pair_index(older, lane)] = chain_issue_step[pair_index(older, lane)] | ({STEP_W{winner[mask]}} & issue_step[mask]);
          chain_ready_step[pair_index(older, lane)] = chain_ready_step[pair_index(older, lane)] | ({STEP_W{winner[mask]}} & ready_step[lane][mask]);
        end
      end
      for (int ahead = 0; ahead < LANES; ahead++) begin
        logic [MASKS-1:0] candidate;
        logic [MASKS-1:0] winner;
        candidate = '0;
        candidate[0] = d2_link[lane][ahead];
        for (int mask = 1; mask < (1 << lane); mask++) begin
          candidate[mask] = path_ok[lane][mask] & d2_link[lowest_lane(mask)][ahead];
        end
        winner = best_path(candidate, path_beats);
        link_valid[lane][ahead] = |candidate;
        for (int mask = 0; mask < MASKS; mask++) begin
          link_issue_step[lane][ahead] = link_issue_step[lane][ahead] | ({STEP_W{winner[mask]}} & issue_step[mask]);
          link_ready_step[lane][ahead] = link_ready_step[lane][ahead] | ({STEP_W{winner[mask]}} & ready_step[lane][mask]);
        end
      end
    end
  end

  // D2 to D3
  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= '0;
      d3_uop <= '0;
      d3_latest <= '0;
      d3_offset <= '0;
      d3_chain_valid <= '0;
      d3_chain_issue_step <= '0;
      d3_chain_ready_step <= '0;
      d3_own_ready_step <= '0;
      d3_link_valid <= '0;
      d3_link_issue_step <= '0;
      d3_link_ready_step <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        d3_valid[lane] <= d2_valid[lane] & ~(flush_q & is_younger(d2_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
        d3_own_ready_step[lane] <= ready_step[lane][0];
      end
      d3_uop <= d2_uop;
      d3_latest <= latest;
      d3_offset <= offset;
      d3_chain_valid <= chain_valid;
      d3_chain_issue_step <= chain_issue_step;
      d3_chain_ready_step <= chain_ready_step;
      d3_link_valid <= link_valid;
      d3_link_issue_step <= link_issue_step;
      d3_link_ready_step <= link_ready_step;
    end
  end

  // D3: base cycle of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic load;
      load = d3_uop[lane][CLASS_LSB +: 3] == CLASS_LOAD;
      base[lane] = (load | (|d3_latest[lane])) ? '0 : OFFSET_W'(ISSUE_LEAD);
      for (int need = 0; need < NEEDS; need++) begin
        base[lane] = base[lane] | ({OFFSET_W{d3_latest[lane][need]}} & d3_offset[lane][need]);
      end
    end
  end

  // Latest term of each lane
  // Terms count cycles after now in D4. The group ahead has moved to D4, so its ready cycles count from the same point.
  // Each term is clamped before the compare. A term at the horizon has its ready cycle there too, so the pick stays exact.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TERMS-1:0]                 term_valid;
      logic [TERMS-1:0][OFFSET_W-1:0]   issue_term;
      logic [TERMS-1:0][OFFSET_W-1:0]   ready_term;
      logic [TERMS-1:0][TERMS-1:0]      term_beats;
      logic [TERMS-1:0]                 winner;
      for (int older = 0; older < LANES; older++) begin
        if (older < lane) begin
          term_valid[older] = d3_chain_valid[pair_index(older, lane)];
          issue_term[older] = clamp(TERM_W'(base[older]) + {d3_chain_issue_step[pair_index(older, lane)][STEP_W-1], d3_chain_issue_step[pair_index(older, lane)]});
          ready_term[older] = clamp(TERM_W'(base[older]) + {d3_chain_ready_step[pair_index(older, lane)][STEP_W-1], d3_chain_ready_step[pair_index(older, lane)]});
        end else if (older == lane) begin
          term_valid[older] = 1'b1;
          issue_term[older] = clamp(TERM_W'(base[older]) - 1'b1);
          ready_term[older] = clamp(TERM_W'(base[older]) + {d3_own_ready_step[lane][STEP_W-1], d3_own_ready_step[lane]});
        end else begin
          term_valid[older] = 1'b0;
          issue_term[older] = '0;
          ready_term[older] = '0;
        end
      end
      for (int ahead = 0; ahead < LANES; ahead++) begin
        term_valid[LANES + ahead] = d3_link_valid[lane][ahead];
        issue_term[LANES + ahead] = clamp(TERM_W'(d4_ready[ahead]) + {d3_link_issue_step[lane][ahead][STEP_W-1], d3_link_issue_step[lane][ahead]});
        ready_term[LANES + ahead] = clamp(TERM_W'(d4_ready[ahead]) + {d3_link_ready_step[lane][ahead][STEP_W-1], d3_link_ready_step[lane][ahead]});
      end
      for (int term = 0; term < TERMS; term++) begin
        for (int other = 0; other < TERMS; other++) begin
          term_beats[term][other] = (other <= term) | (issue_term[term] >= issue_term[other]);
        end
      end
      for (int term = 0; term < TERMS; term++) begin
        winner[term] = term_valid[term];
        for (int other = 0; other < TERMS; other++) begin
          if (other > term) begin
            winner[term] = winner[term] & (~term_valid[other] | term_beats[term][other]);
          end else if (other < term) begin
            winner[term] = winner[term] & (~term_valid[other] | ~term_beats[other][term]);
          end
        end
      end
      issue[lane] = '0;
      ready[lane] = '0;
      for (int term = 0; term < TERMS; term++) begin
        issue[lane] = issue[lane] | ({OFFSET_W{winner[term]}} & issue_term[term]);
        ready[lane] = ready[lane] | ({OFFSET_W{winner[term]}} & ready_term[term]);
      end
    end
  end

  // D3 to D4
  always_ff @(posedge clk) begin
    if (rst) begin
      d4_valid <= '0;
      d4_uop <= '0;
      d4_issue <= '0;
      d4_ready <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        d4_valid[lane] <= d3_valid[lane] & ~(flush_q & is_younger(d3_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      end
      d4_uop <= d3_uop;
      d4_issue <= issue;
      d4_ready <= ready;
    end
  end

  // D4: stamps and flush
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d4_payload[lane] = d4_uop[lane][PAYLOAD_W-1:0];
      d4_live[lane] = d4_valid[lane] & ~(flush_q & is_younger(d4_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      issue_stamp[lane] = now + STAMP_W'(d4_issue[lane]);
      ready_stamp[lane] = now + STAMP_W'(d4_ready[lane]);
    end
  end

  // Write the bank of each pair with more free entries
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic filed;
      filed = d4_live[lane] & (d4_payload[lane][CLASS_LSB +: 3] != CLASS_LOAD);
      upper_bank[lane] = bank_free_count[2 * lane + 1] > bank_free_count[2 * lane];
      bank_wr_en[2 * lane] = filed & ~upper_bank[lane];
      bank_wr_en[2 * lane + 1] = filed & upper_bank[lane];
      for (int half = 0; half < 2; half++) begin
        bank_wr_idx[2 * lane + half] = bank_free_idx[2 * lane + half];
        bank_wr_stamp[2 * lane + half] = issue_stamp[lane];
        bank_wr_age[2 * lane + half] = d4_uop[lane][UOP_W-1:PAYLOAD_W];
        bank_wr_payload[2 * lane + half] = d4_payload[lane];
      end
    end
  end

  // Write the table and clear the scoreboard for each destination
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      table_wr_en[lane] = d4_live[lane] & writes_dest(d4_payload[lane]);
      table_wr_tag[lane] = d4_payload[lane][P_DST_LSB +: TAG_W];
      table_wr_stamp[lane] = ready_stamp[lane];
      d4_clr_en[lane] = table_wr_en[lane];
      d4_clr_tag[lane] = table_wr_tag[lane];
    end
  end

  // Move the divider-free cycle to the youngest divide
  // A divide moved it in D3, so one flushed in D4 still counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      divider_stamp <= '0;
      divider_passed <= 1'b1;
    end else begin
      divider_passed <= divider_passed | (divider_stamp == now);
      for (int lane = 0; lane < LANES; lane++) begin
        if (d4_valid[lane] && d4_payload[lane][CLASS_LSB +: 3] == CLASS_DIV) begin
          divider_stamp <= ready_stamp[lane];
          divider_passed <= 1'b0;
        end
      end
    end
  end

  // Counter events
  always_comb begin
    dispatched = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dispatched = dispatched + 3'(d1_valid[lane]);
    end
  end

  assign stalled = ren_stall;

endmodule
