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
  output logic [LANES-1:0]                      d4_clr_load,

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
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int NEED_PAIRS = NEEDS * (NEEDS - 1) / 2;
  localparam int MASKS = 1 << (LANES - 1);
  localparam int TERMS = 2 * LANES;
  localparam int PAIR_RESERVE = 6;
  localparam int CLASS_LSB = P_OP_LSB + 3;
  localparam int LOW_W = 3;
  localparam int HIGH_W = STAMP_W - LOW_W;
  localparam int SOON = ISSUE_LEAD + 2;

  // Ages lie within 255 of each other, so the sign of the distance orders them.
  function automatic logic is_younger(logic [AGE_W-1:0] op_age, logic [AGE_W-1:0] reference);
    logic [AGE_W-1:0] distance;
    distance = op_age - reference;
    return (distance != '0) & ~distance[AGE_W-1];
  endfunction

  // Add in two halves, the upper half formed for both carries
  function automatic logic [STAMP_W-1:0] add_halves(logic [STAMP_W-1:0] first, logic [STAMP_W-1:0] second);
    logic [LOW_W:0]    low;
    logic [HIGH_W-1:0] high;
    logic [HIGH_W-1:0] high_carried;
    low = {1'b0, first[LOW_W-1:0]} + {1'b0, second[LOW_W-1:0]};
    high = first[STAMP_W-1:LOW_W] + second[STAMP_W-1:LOW_W];
    high_carried = first[STAMP_W-1:LOW_W] + second[STAMP_W-1:LOW_W] + 1'b1;
    return {low[LOW_W] ? high_carried : high, low[LOW_W-1:0]};
  endfunction

  // Compare in two halves
  function automatic logic at_least(logic [STAMP_W-1:0] first, logic [STAMP_W-1:0] second);
    logic high_greater;
    logic high_equal;
    logic low_at_least;
    high_greater = first[STAMP_W-1:LOW_W] > second[STAMP_W-1:LOW_W];
    high_equal = first[STAMP_W-1:LOW_W] == second[STAMP_W-1:LOW_W];
    low_at_least = first[LOW_W-1:0] >= second[LOW_W-1:0];
    return high_greater | (high_equal & low_at_least);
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

  function automatic logic [OFFSET_W-1:0] saturate(logic [SUM_W-1:0] sum);
    return sum[SUM_W-1] ? OFFSET_W'(MAX_AHEAD) : sum[OFFSET_W-1:0];
  endfunction

  // Clamp a count to 1 to 63 cycles after now in D3
  function automatic logic [OFFSET_W-1:0] clamp(logic [STAMP_W-1:0] count);
    if (count[STAMP_W-1]) begin
      return OFFSET_W'(MAX_AHEAD);
    end
    if (count[OFFSET_W-1:0] == '0) begin
      return OFFSET_W'(1);
    end
    return count[OFFSET_W-1:0];
  endfunction

  // Pipeline registers
  logic [LANES-1:0]                          d1_valid;
  logic [LANES-1:0][UOP_W-1:0]               d1_uop;
  logic [LANES-1:0]                          d2_valid;
  logic [LANES-1:0][UOP_W-1:0]               d2_uop;
  logic [LANES-1:0][LAT_W-1:0]               d2_latency;
  logic [MASKS-1:1][SUM_W-1:0]               d2_path_sum;
  logic [LANES-1:0][LANES-1:0]               d2_feeds;
  logic [LANES-1:0][LANES-1:0]               d2_link;
  logic [LANES-1:0][NEEDS-1:0]               d2_settled;
  logic [LANES-1:0][NEEDS-1:0][LANES-1:0]    d2_far_pick;
  logic [LANES-1:0]                          d3_valid;
  logic [LANES-1:0][UOP_W-1:0]               d3_uop;
  logic [LANES-1:0][LAT_W-1:0]               d3_latency;
  logic [LANES-1:0][NEEDS-1:0][STAMP_W-1:0]  d3_stamp;
  logic [LANES-1:0][NEEDS-1:0]               d3_open;
  logic [LANES-1:0][NEEDS-1:0]               d3_soon_now;
  logic [LANES-1:0][NEEDS-1:0]               d3_soon_next;
  logic [LANES-1:0][NEED_PAIRS-1:0]          d3_order_top;
  logic [LANES-1:0][NEED_PAIRS-1:0]          d3_order_greater;
  logic [LANES-1:0][NEED_PAIRS-1:0]          d3_order_equal;
  logic [LANES-1:0][NEED_PAIRS-1:0]          d3_order_low;
  logic [PAIRS-1:0]                          d3_chain_valid;
  logic [PAIRS-1:0][STAMP_W-1:0]             d3_chain_shift;
  logic [PAIRS-1:0][STAMP_W-1:0]             d3_chain_floor;
  logic [LANES-1:0][LANES-1:0]               d3_link_valid;
  logic [LANES-1:0][LANES-1:0][STAMP_W-1:0]  d3_link_step;
  logic [LANES-1:0]                          d4_valid;
  logic [LANES-1:0][UOP_W-1:0]               d4_uop;
  logic [STAMP_W-1:0]                        d4_origin;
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
  logic [MASKS-1:1][SUM_W-1:0]               path_sum;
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
  logic [LANES-1:0][NEEDS-1:0]               open;
  logic [LANES-1:0][NEEDS-1:0]               soon_now;
  logic [LANES-1:0][NEEDS-1:0]               soon_next;
  logic [LANES-1:0][NEED_PAIRS-1:0]          order_top;
  logic [LANES-1:0][NEED_PAIRS-1:0]          order_greater;
  logic [LANES-1:0][NEED_PAIRS-1:0]          order_equal;
  logic [LANES-1:0][NEED_PAIRS-1:0]          order_low;
  logic [MASKS-1:0][SUM_W-1:0]               path_total;
  logic [MASKS-1:0][MASKS-1:0]               path_beats;
  logic [LANES-1:0][MASKS-1:0]               path_ok;
  logic [PAIRS-1:0]                          chain_valid;
  logic [PAIRS-1:0][STAMP_W-1:0]             chain_shift;
  logic [PAIRS-1:0][STAMP_W-1:0]             chain_floor;
  logic [LANES-1:0][LANES-1:0]               link_valid;
  logic [LANES-1:0][LANES-1:0][STAMP_W-1:0]  link_step;

  // D3 signals
  logic [LANES-1:0][NEEDS-1:0]               latest;
  logic [LANES-1:0]                          late_any;
  logic [LANES-1:0][STAMP_W-1:0]             base;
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

  // Sum the latencies along every in-group path
  // A path is a set of lanes below the consumer, named by its mask.
  always_comb begin
    for (int mask = 1; mask < MASKS; mask++) begin
      path_sum[mask] = '0;
      for (int lane = 0; lane < LANES - 1; lane++) begin
        if (mask[lane]) begin
          path_sum[mask] = path_sum[mask] + SUM_W'(latency[lane]);
        end
      end
    end
  end

  // D1 to D2
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= '0;
      d2_uop <= '0;
      d2_latency <= '0;
      d2_path_sum <= '0;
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
      d2_path_sum <= path_sum;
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
        logic                from_far;
        logic [STAMP_W-1:0]  stored_stamp;
        logic                stored_passed;
        from_far = |d2_far_pick[lane][need];
        if (need == DIVIDER) begin
          stored_stamp = divider_stamp;
          stored_passed = divider_passed;
        end else begin
          stored_stamp = table_rd_stamp[lane * SOURCES + need];
          stored_passed = table_rd_passed[lane * SOURCES + need];
        end
        need_stamp[lane][need] = stored_stamp;
        need_passed[lane][need] = stored_passed;
        if (from_far) begin
          need_stamp[lane][need] = '0;
          for (int older = 0; older < LANES; older++) begin
            need_stamp[lane][need] = need_stamp[lane][need] | ({STAMP_W{d2_far_pick[lane][need][older]}} & ready_stamp[older]);
          end
          need_passed[lane][need] = 1'b0;
        end
      end
    end
  end

  // Split the compares of each need with now and with the other needs
  // An unpassed stamp lies 0 to 63 cycles after now, so a need is late unless it falls in the first SOON of
  // those cycles. Both compares take the stamps apart at bit LOW_W and D3 joins the halves, which leaves the
  // table read and a few gates in D2.
  always_comb begin
    logic [HIGH_W-1:0]           now_high;
    logic [HIGH_W-1:0]           next_high;
    logic [(1 << LOW_W)-1:0]     same_low;
    logic [(1 << LOW_W)-1:0]     next_low;
    now_high = now[STAMP_W-1:LOW_W];
    next_high = now_high + 1'b1;
    for (int low = 0; low < (1 << LOW_W); low++) begin
      same_low[low] = (low >= int'(now[LOW_W-1:0])) && (low - int'(now[LOW_W-1:0]) < SOON);
      next_low[low] = low + (1 << LOW_W) - int'(now[LOW_W-1:0]) < SOON;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int need = 0; need < NEEDS; need++) begin
        logic [STAMP_W-1:0] stamp;
        stamp = need_stamp[lane][need];
        open[lane][need] = d2_settled[lane][need] & ~need_passed[lane][need];
        soon_now[lane][need] = (stamp[STAMP_W-1:LOW_W] == now_high) & same_low[stamp[LOW_W-1:0]];
        soon_next[lane][need] = (stamp[STAMP_W-1:LOW_W] == next_high) & next_low[stamp[LOW_W-1:0]];
        for (int other = need + 1; other < NEEDS; other++) begin
          logic [STAMP_W-1:0] other_stamp;
          other_stamp = need_stamp[lane][other];
          order_top[lane][pair_index(need, other)] = stamp[STAMP_W-1] ^ other_stamp[STAMP_W-1];
          order_greater[lane][pair_index(need, other)] = stamp[OFFSET_W-1:LOW_W] > other_stamp[OFFSET_W-1:LOW_W];
          order_equal[lane][pair_index(need, other)] = stamp[OFFSET_W-1:LOW_W] == other_stamp[OFFSET_W-1:LOW_W];
          order_low[lane][pair_index(need, other)] = stamp[LOW_W-1:0] >= other_stamp[LOW_W-1:0];
        end
      end
    end
  end

  // Compare the path sums
  // A superset never has a smaller sum, so only unrelated sets are compared.
  always_comb begin
    path_total[0] = '0;
    for (int mask = 1; mask < MASKS; mask++) begin
      path_total[mask] = d2_path_sum[mask];
    end
    for (int mask = 0; mask < MASKS; mask++) begin
      for (int other = 0; other < MASKS; other++) begin
        if ((mask & other) == other) begin
          path_beats[mask][other] = 1'b1;
        end else if ((mask & other) == mask) begin
          path_beats[mask][other] = 1'b0;
        end else begin
          path_beats[mask][other] = {path_total[mask & ~other], (LANES - 1)'(mask)} > {path_total[other & ~mask], (LANES - 1)'(other)};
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
  // Sums past the horizon are cut to 63, which clamps the same way. The shift takes an older lane's stamp
  // straight to a count after now in D3, and the floor stands in when that lane has no late need. The group
  // ahead counts from the cycle before, so its steps carry a minus one.
  always_comb begin
    chain_valid = '0;
    chain_shift = '0;
    chain_floor = '0;
    link_valid = '0;
    link_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int older = 0; older < lane; older++) begin
        logic [MASKS-1:0]   candidate;
        logic [MASKS-1:0]   winner;
        logic [SUM_W-1:0]   sum;
        logic [STAMP_W-1:0] step;
        candidate = '0;
        for (int mask = 1; mask < (1 << lane); mask++) begin
          candidate[mask] = path_ok[lane][mask] & (lowest_lane(mask) == older);
        end
        winner = best_path(candidate, path_beats);
        sum = '0;
        for (int mask = 0; mask < MASKS; mask++) begin
          sum = sum | ({SUM_W{winner[mask]}} & path_total[mask]);
        end
        step = STAMP_W'(saturate(sum));
        chain_valid[pair_index(older, lane)] = |candidate;
        chain_shift[pair_index(older, lane)] = step + ~now;
        if (d2_uop[older][CLASS_LSB +: 3] == CLASS_LOAD) begin
          chain_floor[pair_index(older, lane)] = step;
        end else begin
          chain_floor[pair_index(older, lane)] = step + STAMP_W'(ISSUE_LEAD);
        end
      end
      for (int ahead = 0; ahead < LANES; ahead++) begin
        logic [MASKS-1:0] candidate;
        logic [MASKS-1:0] winner;
        logic [SUM_W-1:0] sum;
        candidate = '0;
        candidate[0] = d2_link[lane][ahead];
        for (int mask = 1; mask < (1 << lane); mask++) begin
          candidate[mask] = path_ok[lane][mask] & d2_link[lowest_lane(mask)][ahead];
        end
        winner = best_path(candidate, path_beats);
        sum = '0;
        for (int mask = 0; mask < MASKS; mask++) begin
          sum = sum | ({SUM_W{winner[mask]}} & path_total[mask]);
        end
        link_valid[lane][ahead] = |candidate;
        link_step[lane][ahead] = STAMP_W'(saturate(sum)) - 1'b1;
      end
    end
  end

  // D2 to D3
  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= '0;
      d3_uop <= '0;
      d3_latency <= '0;
      d3_stamp <= '0;
      d3_open <= '0;
      d3_soon_now <= '0;
      d3_soon_next <= '0;
      d3_order_top <= '0;
      d3_order_greater <= '0;
      d3_order_equal <= '0;
      d3_order_low <= '0;
      d3_chain_valid <= '0;
      d3_chain_shift <= '0;
      d3_chain_floor <= '0;
      d3_link_valid <= '0;
      d3_link_step <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        d3_valid[lane] <= d2_valid[lane] & ~(flush_q & is_younger(d2_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      end
      d3_uop <= d2_uop;
      d3_latency <= d2_latency;
      d3_stamp <= need_stamp;
      d3_open <= open;
      d3_soon_now <= soon_now;
      d3_soon_next <= soon_next;
      d3_order_top <= order_top;
      d3_order_greater <= order_greater;
      d3_order_equal <= order_equal;
      d3_order_low <= order_low;
      d3_chain_valid <= chain_valid;
      d3_chain_shift <= chain_shift;
      d3_chain_floor <= chain_floor;
      d3_link_valid <= link_valid;
      d3_link_step <= link_step;
    end
  end

  // D3: latest late need of each lane
  // Late stamps lie 7 to 63 cycles ahead, so the sign of their difference orders them. The now of D2 is the
  // origin that D4 will use.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [NEEDS-1:0]      late;
      logic [NEED_PAIRS-1:0] later;
      for (int need = 0; need < NEEDS; need++) begin
        late[need] = d3_open[lane][need] & ~d3_soon_now[lane][need] & ~d3_soon_next[lane][need];
      end
      for (int pair = 0; pair < NEED_PAIRS; pair++) begin
        later[pair] = d3_order_top[lane][pair]
                      ^ (d3_order_greater[lane][pair] | (d3_order_equal[lane][pair] & d3_order_low[lane][pair]));
      end
      for (int need = 0; need < NEEDS; need++) begin
        latest[lane][need] = late[need];
        for (int other = 0; other < NEEDS; other++) begin
          if (other > need) begin
            latest[lane][need] = latest[lane][need] & (~late[other] | later[pair_index(need, other)]);
          end else if (other < need) begin
            latest[lane][need] = latest[lane][need] & (~late[other] | ~later[pair_index(other, need)]);
          end
        end
      end
      late_any[lane] = |late;
      if (d3_uop[lane][CLASS_LSB +: 3] == CLASS_LOAD) begin
        base[lane] = '0;
      end else begin
        base[lane] = {STAMP_W{~late_any[lane]}} & STAMP_W'(ISSUE_LEAD);
      end
      for (int need = 0; need < NEEDS; need++) begin
        base[lane] = base[lane] | ({STAMP_W{latest[lane][need]}} & add_halves(d3_stamp[lane][need], ~d4_origin));
      end
    end
  end

  // Latest term of each lane
  // Terms count cycles after now in D3, one more than the cycles after now in D4, so the base of a lane is its
  // own issue term. Each older lane's term is formed for every need beside the pick of its latest need, and
  // the ready terms come from the issue terms beside the compare.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TERMS-1:0]                 term_valid;
      logic [TERMS-1:0][STAMP_W-1:0]    issue_term;
      logic [TERMS-1:0][STAMP_W-1:0]    ready_term;
      logic [TERMS-1:0][TERMS-1:0]      term_beats;
      logic [TERMS-1:0]                 winner;
      for (int older = 0; older < LANES; older++) begin
        if (older < lane) begin
          term_valid[older] = d3_chain_valid[pair_index(older, lane)];
          issue_term[older] = {STAMP_W{~late_any[older]}} & d3_chain_floor[pair_index(older, lane)];
          for (int need = 0; need < NEEDS; need++) begin
            issue_term[older] = issue_term[older]
                                | ({STAMP_W{latest[older][need]}} & add_halves(d3_stamp[older][need], d3_chain_shift[pair_index(older, lane)]));
          end
        end else if (older == lane) begin
          term_valid[older] = 1'b1;
          issue_term[older] = base[lane];
        end else begin
          term_valid[older] = 1'b0;
          issue_term[older] = '0;
        end
      end
      for (int ahead = 0; ahead < LANES; ahead++) begin
        term_valid[LANES + ahead] = d3_link_valid[lane][ahead];
        issue_term[LANES + ahead] = add_halves(STAMP_W'(d4_ready[ahead]), d3_link_step[lane][ahead]);
      end
      for (int term = 0; term < TERMS; term++) begin
        logic [STAMP_W-1:0] sum;
        sum = add_halves(issue_term[term], STAMP_W'(d3_latency[lane]));
        ready_term[term] = {issue_term[term][STAMP_W-1] | sum[STAMP_W-1], sum[OFFSET_W-1:0]};
      end
      for (int term = 0; term < TERMS; term++) begin
        for (int other = 0; other < TERMS; other++) begin
          term_beats[term][other] = (other <= term) | at_least(issue_term[term], issue_term[other]);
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
        issue[lane] = issue[lane] | ({OFFSET_W{winner[term]}} & clamp(issue_term[term]));
        ready[lane] = ready[lane] | ({OFFSET_W{winner[term]}} & clamp(ready_term[term]));
      end
    end
  end

  // D3 to D4
  // The counts reset to one, the first cycle after now in D3, so that the stamps out of reset are now.
  always_ff @(posedge clk) begin
    if (rst) begin
      d4_valid <= '0;
      d4_uop <= '0;
      d4_origin <= '1;
      d4_issue <= {LANES{OFFSET_W'(1)}};
      d4_ready <= {LANES{OFFSET_W'(1)}};
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        d4_valid[lane] <= d3_valid[lane] & ~(flush_q & is_younger(d3_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      end
      d4_uop <= d3_uop;
      d4_origin <= now;
      d4_issue <= issue;
      d4_ready <= ready;
    end
  end

  // Count the FMA picks and writebacks predicted for the cycles ahead
  // Bit k stands for cycle now + k, so an offset o from D3's now is bit o - 1 in D4 and bit o - 2 after the shift.
  // A pair of bits per cycle counts none, one, or two and more, since two FMA ports and two FMA writeback ports
  // serve a cycle.
  localparam int SLOTS = MAX_AHEAD + 1;
  localparam int SLIP = 4;

  logic [SLOTS-1:0] fma_pick_one;
  logic [SLOTS-1:0] fma_pick_two;
  logic [SLOTS-1:0] fma_wb_one;
  logic [SLOTS-1:0] fma_wb_two;
  logic [LANES-1:0] fma_lane;
  logic [LANES-1:0][1:0] slip;
  logic [LANES-1:0][OFFSET_W-1:0] pick_at;
  logic [LANES-1:0][OFFSET_W-1:0] wb_at;

  // Read the counts without an adder on the index
  // Offset o stands for bit o - 1, so each step reads a copy of the array shifted by one more.
  logic [SLIP-1:0][SLOTS-1:0] pick_two_from;
  logic [SLIP-1:0][SLOTS-1:0] wb_two_from;

  always_comb begin
    for (int step = 0; step < SLIP; step++) begin
      pick_two_from[step] = SLOTS'({{SLIP{1'b0}}, fma_pick_two, 1'b0} >> step);
      wb_two_from[step] = SLOTS'({{SLIP{1'b0}}, fma_wb_two, 1'b0} >> step);
    end
  end

  // Move each FMA to the first of four cycles with a port and a writeback slot left
  // Lanes of one group do not see each other's moves, and an FMA whose ready cycle is within three cycles of the
  // clamp is not moved, which keeps every stamp within now + 63.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLIP-1:0] pick_full;
      logic [SLIP-1:0] wb_full;
      fma_lane[lane] = d4_valid[lane] & (d4_uop[lane][CLASS_LSB +: 3] == CLASS_FMA);
      for (int step = 0; step < SLIP; step++) begin
        pick_full[step] = pick_two_from[step][d4_issue[lane]];
        wb_full[step] = wb_two_from[step][d4_ready[lane]];
      end
      slip[lane] = '0;
      if (fma_lane[lane] && d4_ready[lane] <= OFFSET_W'(MAX_AHEAD - SLIP + 1)) begin
        for (int step = SLIP - 1; step >= 0; step--) begin
          if (!pick_full[step] && !wb_full[step]) begin
            slip[lane] = 2'(step);
          end
        end
      end
      pick_at[lane] = d4_issue[lane] + OFFSET_W'(slip[lane]);
      wb_at[lane] = d4_ready[lane] + OFFSET_W'(slip[lane]);
    end
  end

  // Add the filed FMAs and shift to the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fma_pick_one <= '0;
      fma_pick_two <= '0;
      fma_wb_one <= '0;
      fma_wb_two <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [LANES-1:0] pick_hit;
        logic [LANES-1:0] wb_hit;
        logic pick_some;
        logic pick_pair;
        logic wb_some;
        logic wb_pair;
        for (int lane = 0; lane < LANES; lane++) begin
          pick_hit[lane] = d4_live[lane] & fma_lane[lane] & (k + 2 < SLOTS) & (pick_at[lane] == OFFSET_W'(k + 2));
          wb_hit[lane] = d4_live[lane] & fma_lane[lane] & (k + 2 < SLOTS) & (wb_at[lane] == OFFSET_W'(k + 2));
        end
        pick_some = |pick_hit;
        pick_pair = (pick_hit[0] & |pick_hit[3:1]) | (pick_hit[1] & |pick_hit[3:2]) | (pick_hit[2] & pick_hit[3]);
        wb_some = |wb_hit;
        wb_pair = (wb_hit[0] & |wb_hit[3:1]) | (wb_hit[1] & |wb_hit[3:2]) | (wb_hit[2] & wb_hit[3]);
        if (k + 1 < SLOTS) begin
          fma_pick_one[k] <= fma_pick_one[k + 1] | pick_some;
          fma_pick_two[k] <= fma_pick_two[k + 1] | (fma_pick_one[k + 1] & pick_some) | pick_pair;
          fma_wb_one[k] <= fma_wb_one[k + 1] | wb_some;
          fma_wb_two[k] <= fma_wb_two[k + 1] | (fma_wb_one[k + 1] & wb_some) | wb_pair;
        end else begin
          fma_pick_one[k] <= pick_some;
          fma_pick_two[k] <= pick_pair;
          fma_wb_one[k] <= wb_some;
          fma_wb_two[k] <= wb_pair;
        end
      end
    end
  end

  // D4: stamps and flush
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d4_payload[lane] = d4_uop[lane][PAYLOAD_W-1:0];
      d4_live[lane] = d4_valid[lane] & ~(flush_q & is_younger(d4_uop[lane][UOP_W-1:PAYLOAD_W], flush_age_q));
      issue_stamp[lane] = add_halves(d4_origin, STAMP_W'(pick_at[lane]));
      ready_stamp[lane] = add_halves(d4_origin, STAMP_W'(wb_at[lane]));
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
      d4_clr_load[lane] = d4_payload[lane][CLASS_LSB +: 3] == CLASS_LOAD;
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

  // A stall cycle counts only when rename offers an op in the same cycle at the pins, so that the counter
  // measures the dispatch cycles that rename lost (ECO 1).
  assign stalled = ren_stall & (|ren_valid);

endmodule
