// Promotion from the NRB banks to the window

module fps_promote
  import fps_pkg::*;
#(
  localparam int SOURCES = 3
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic [3:0][LAT_W-1:0]                      div_lat,
  input  logic [7:0][LAT_W-1:0]                      class_lat,

  // Bank offers and grants (P1)
  input  logic [BANKS-1:0]                           offer,
  input  logic [BANKS-1:0][BANK_IDX_W-1:0]           offer_idx,
  input  logic [BANKS-1:0][AGE_W-1:0]                offer_age,
  output logic [BANKS-1:0]                           grant,
  output logic [BANKS-1:0]                           hold,

  // Bank read data (P2)
  input  logic [BANKS-1:0][PAYLOAD_W-1:0]            rd_data,

  // Scoreboard read (P2)
  output logic [LANES*SOURCES-1:0][TAG_W-1:0]        sb_rd_tag,
  input  logic [LANES*SOURCES-1:0]                   sb_rd_ready,
  input  logic [LANES*SOURCES-1:0]                   sb_rd_late,
  input  logic [LANES*SOURCES-1:0]                   sb_rd_load,

  // Wakeups of this cycle
  input  logic [PORTS-1:0]                           wb_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]                wb_tag,
  input  logic [LOAD_PIPES-1:0]                      lsu_wake_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0]           lsu_wake_tag,
  input  logic [LOAD_PIPES-1:0]                      lsu_cancel,

  // Load wakeups of the last two cycles
  input  logic [LOAD_PIPES-1:0]                      wake1_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0]           wake1_tag,
  input  logic [LOAD_PIPES-1:0]                      wake2_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0]           wake2_tag,

  // Destinations of ops refiled in this cycle
  input  logic [PORTS-1:0]                           late_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]                late_tag,

  // Window write (P3)
  input  logic [LANES-1:0]                           slot_free,
  output logic [LANES-1:0]                           p3_write,
  output logic [LANES-1:0][1:0]                      p3_slot,
  output logic [LANES-1:0][1:0]                      p3_port,
  output logic [LANES-1:0][PAYLOAD_W-1:0]            p3_payload,
  output logic [LANES-1:0][AGE_W-1:0]                p3_age,
  output logic [LANES-1:0][NRB_ID_W-1:0]             p3_nrb_id,
  output logic [LANES-1:0][SOURCES-1:0]              p3_ready,
  output logic [LANES-1:0][SOURCES-1:0]              p3_late,
  output logic [LANES-1:0][SOURCES-1:0]              p3_load,
  output logic [LANES-1:0][LOAD_PIPES-1:0]           p3_mark1,
  output logic [LANES-1:0][LOAD_PIPES-1:0]           p3_mark2,
  output logic [LANES-1:0][LAT_W-1:0]                p3_lat,
  output logic                                       p3_hold,

  // Flush
  input  logic                                       flush_q,
  input  logic [AGE_W-1:0]                           flush_age_q,

  // Counter event
  output logic [2:0]                                 promoted
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int RANK_W = $clog2(BANKS) + 1;

  // Ages lie within 255 of each other, so the sign of the distance alone orders them.
  function automatic logic is_younger(logic [AGE_W-1:0] op_age, logic [AGE_W-1:0] reference);
    logic [AGE_W-1:0] distance;
    distance = reference - op_age;
    return distance[AGE_W-1];
  endfunction

  function automatic logic [TAG_W-1:0] source_tag(logic [PAYLOAD_W-1:0] payload, int source);
    return payload[P_SRC0_LSB - source * TAG_W +: TAG_W];
  endfunction

  // P1 state
  logic [BANKS-1:0][BANKS-1:0]                    offer_older;
  logic [BANKS-1:0][RANK_W-1:0]                   rank;
  logic [BANKS-1:0]                               take;
  logic [LANES-1:0][BANKS-1:0]                    lane_bank;
  logic [LANES-1:0][BANK_IDX_W-1:0]               lane_idx;
  logic [LANES-1:0][AGE_W-1:0]                    lane_age;

  // P2 state
  logic [LANES-1:0]                               p2_valid;
  logic [LANES-1:0][BANKS-1:0]                    p2_bank;
  logic [LANES-1:0][BANK_IDX_W-1:0]               p2_idx;
  logic [LANES-1:0][AGE_W-1:0]                    p2_age;
  logic                                           p2_fresh;
  logic                                           flush_last;
  logic [AGE_W-1:0]                               flush_age_last;
  logic [LANES-1:0]                               p2_late_flush;
  logic [LANES-1:0]                               p2_flushed;
  logic [LANES-1:0][PAYLOAD_W-1:0]                p2_payload;
  logic [LANES-1:0][BANK_W-1:0]                   p2_bank_number;
  logic [LANES-1:0][SOURCES-1:0]                  p2_ready;
  logic [LANES-1:0][SOURCES-1:0]                  p2_late;
  logic [LANES-1:0][SOURCES-1:0]                  p2_load;
  logic [LANES-1:0][SOURCES-1:0][LOAD_PIPES-1:0]  p2_mark1;
  logic [LANES-1:0][SOURCES-1:0][LOAD_PIPES-1:0]  p2_mark2;

  // P3 state
  logic [LANES-1:0]                               p3_valid;
  logic [LANES-1:0][SOURCES-1:0]                  p3_ready_q;
  logic [LANES-1:0][SOURCES-1:0]                  p3_late_q;
  logic [LANES-1:0][SOURCES-1:0]                  p3_load_q;
  logic [LANES-1:0][SOURCES-1:0][LOAD_PIPES-1:0]  p3_mark1_q;
  logic [LANES-1:0][SOURCES-1:0][LOAD_PIPES-1:0]  p3_mark2_q;
  logic [LANES-1:0][SOURCES-1:0][LOAD_PIPES-1:0]  p3_wake;
  logic [LANES-1:0]                               p3_flushed;
  logic [LANES-1:0]                               p3_live;
  logic [LANES-1:0]                               fma;
  logic [LANES-1:0]                               fma_turn;
  logic                                           fma_after;
  logic                                           fma_next;
  logic [LANES-1:0]                               p3_fits;

  // P3 hold
  // Each valid lane takes the free slot of its rank among the valid lanes, so an invalid lane below it costs no
  // slot. A lane that the flush drops still counts in that cycle, which keeps the age compare off the hold path.
  // The lanes that find a slot are written even while others hold, so no free slot waits for a whole group.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      p3_flushed[lane] = flush_q & is_younger(p3_age[lane], flush_age_q);
    end
    p3_live = p3_valid & ~p3_flushed;
    p3_hold = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      p3_slot[lane] = '0;
      for (int below = 0; below < lane; below++) begin
        p3_slot[lane] = p3_slot[lane] + 2'(p3_valid[below]);
      end
      p3_fits[lane] = slot_free[p3_slot[lane]];
      p3_hold = p3_hold | (p3_valid[lane] & ~slot_free[p3_slot[lane]]);
    end
  end

  // Compare the ages of the offers
  // Offers come from different entries, so no two ages are equal.
  always_comb begin
    offer_older = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank) begin
          offer_older[bank][other] = offer[other] & is_younger(offer_age[bank], offer_age[other]);
        end
      end
    end
  end

  // Rank each offer among the older offers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      rank[bank] = '0;
      for (int other = 0; other < BANKS; other++) begin
        rank[bank] = rank[bank] + RANK_W'(offer_older[bank][other]);
      end
      take[bank] = offer[bank] & (rank[bank] < RANK_W'(LANES));
    end
  end

  // Take the four oldest offers and pack them into lanes by age
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_bank[lane][bank] = take[bank] & (rank[bank][1:0] == 2'(lane));
      end
      lane_idx[lane] = '0;
      lane_age[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_idx[lane] = lane_idx[lane] | ({BANK_IDX_W{lane_bank[lane][bank]}} & offer_idx[bank]);
        lane_age[lane] = lane_age[lane] | ({AGE_W{lane_bank[lane][bank]}} & offer_age[bank]);
      end
    end
  end

  assign grant = take & {BANKS{~p3_hold}};

  // Hold the banks of the P2 lanes
  // A lane dropped by the last cycle's flush is not held, because dispatch can write its freed entry in this cycle.
  always_comb begin
    hold = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hold = hold | ({BANKS{p2_valid[lane] & ~p2_late_flush[lane]}} & p2_bank[lane]);
    end
    hold = hold & {BANKS{p3_hold}};
  end

  // Load P2 from the grants
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= '0;
      p2_bank <= '0;
      p2_idx <= '0;
      p2_age <= '0;
    end else if (p3_hold) begin
      p2_valid <= p2_valid & ~p2_flushed;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        p2_valid[lane] <= |lane_bank[lane];
        p2_bank[lane] <= lane_bank[lane];
      end
      p2_idx <= lane_idx;
      p2_age <= lane_age;
    end
  end

  // Keep the flush of the last cycle for the ops that it met in P1
  // A granted op is checked against the flush of its grant cycle here in P2, which keeps the compare off the grant path.
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_fresh <= 1'b0;
      flush_last <= 1'b0;
      flush_age_last <= '0;
    end else begin
      p2_fresh <= ~p3_hold;
      flush_last <= flush_q;
      flush_age_last <= flush_age_q;
    end
  end

  // Cross the bank data into the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      p2_late_flush[lane] = p2_fresh & flush_last & is_younger(p2_age[lane], flush_age_last);
      p2_flushed[lane] = p2_late_flush[lane] | (flush_q & is_younger(p2_age[lane], flush_age_q));
      p2_payload[lane] = '0;
      p2_bank_number[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        p2_payload[lane] = p2_payload[lane] | ({PAYLOAD_W{p2_bank[lane][bank]}} & rd_data[bank]);
        p2_bank_number[lane] = p2_bank_number[lane] | ({BANK_W{p2_bank[lane][bank]}} & BANK_W'(bank));
      end
    end
  end

  // Read the scoreboard
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < SOURCES; source++) begin
        sb_rd_tag[lane * SOURCES + source] = source_tag(p2_payload[lane], source);
      end
    end
  end

  // Look up the sources with this cycle's bypass
  // A scoreboard bit set by the load wakeup of two cycles ago is ignored in the cycle of its cancel. A source is
  // late when its producer waits for a missed load, by the scoreboard's mark or by this cycle's cancel or refile.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < SOURCES; source++) begin
        logic [TAG_W-1:0] tag;
        logic             used;
        logic             scoreboard;
        logic             written;
        logic             cancelled;
        logic             refiled;
        tag = source_tag(p2_payload[lane], source);
        used = p2_payload[lane][P_SVALID_LSB + source];
        scoreboard = sb_rd_ready[lane * SOURCES + source];
        written = 1'b0;
        cancelled = 1'b0;
        refiled = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          written = written | (wb_valid[port] & (wb_tag[port] == tag));
          refiled = refiled | (late_valid[port] & (late_tag[port] == tag));
        end
        for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
          p2_mark1[lane][source][pipe] = used & lsu_wake_valid[pipe] & (lsu_wake_tag[pipe] == tag);
          p2_mark2[lane][source][pipe] = used & scoreboard & wake1_valid[pipe] & (wake1_tag[pipe] == tag);
          cancelled = cancelled | (lsu_cancel[pipe] & wake2_valid[pipe] & (wake2_tag[pipe] == tag));
        end
        p2_ready[lane][source] = ~used | written | (|p2_mark1[lane][source]) | (scoreboard & ~cancelled);
        p2_late[lane][source] = used & (sb_rd_late[lane * SOURCES + source] | (scoreboard & cancelled) | refiled);
        p2_load[lane][source] = used & sb_rd_load[lane * SOURCES + source];
      end
    end
  end

  // Compare the P3 sources with this cycle's wakeups
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      p3_mark1[lane] = '0;
      p3_mark2[lane] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        logic [TAG_W-1:0] tag;
        logic             used;
        logic             written;
        logic             cancelled;
        logic             refiled;
        tag = source_tag(p3_payload[lane], source);
        used = p3_payload[lane][P_SVALID_LSB + source];
        written = 1'b0;
        refiled = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          written = written | (wb_valid[port] & (wb_tag[port] == tag));
          refiled = refiled | (late_valid[port] & (late_tag[port] == tag));
        end
        for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
          p3_wake[lane][source][pipe] = used & lsu_wake_valid[pipe] & (lsu_wake_tag[pipe] == tag);
        end
        cancelled = |(p3_mark2_q[lane][source] & lsu_cancel);
        p3_ready[lane][source] = (p3_ready_q[lane][source] & ~cancelled) | written | (|p3_wake[lane][source]);
        p3_late[lane][source] = p3_late_q[lane][source] | (used & (cancelled | refiled));
        p3_mark1[lane] = p3_mark1[lane] | p3_wake[lane][source];
        p3_mark2[lane] = p3_mark2[lane] | p3_mark1_q[lane][source];
      end
    end
  end

  // Load P3 from P2, or hold it and age its marks
  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= '0;
      p3_payload <= '0;
      p3_age <= '0;
      p3_nrb_id <= '0;
      p3_ready_q <= '0;
      p3_late_q <= '0;
      p3_load_q <= '0;
      p3_mark1_q <= '0;
      p3_mark2_q <= '0;
    end else if (p3_hold) begin
      p3_valid <= p3_live & ~p3_fits;
      p3_ready_q <= p3_ready;
      p3_late_q <= p3_late;
      p3_mark1_q <= p3_wake;
      p3_mark2_q <= p3_mark1_q;
    end else begin
      p3_valid <= p2_valid & ~p2_flushed;
      p3_payload <= p2_payload;
      p3_age <= p2_age;
      for (int lane = 0; lane < LANES; lane++) begin
        p3_nrb_id[lane] <= {p2_bank_number[lane], p2_idx[lane]};
      end
      p3_ready_q <= p2_ready;
      p3_late_q <= p2_late;
      p3_load_q <= p2_load;
      p3_mark1_q <= p2_mark1;
      p3_mark2_q <= p2_mark2;
    end
  end

  assign p3_load = p3_load_q;

  // Write the lanes that fit
  assign p3_write = p3_live & p3_fits;

  // Alternate the FMA ports across lanes and cycles
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fma[lane] = p3_live[lane] & (p3_payload[lane][P_OP_LSB + 3 +: 3] == CLASS_FMA);
    end
    fma_after = fma_next;
    for (int lane = 0; lane < LANES; lane++) begin
      fma_turn[lane] = fma_after;
      fma_after = fma_after ^ fma[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fma_next <= 1'b0;
    end else if (!p3_hold) begin
      fma_next <= fma_after;
    end else begin
      fma_next <= fma_next ^ (^(fma & p3_write));
    end
  end

  // Choose the port and latency
  // Store data has no latency, so it gets zero.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] op_class;
      op_class = p3_payload[lane][P_OP_LSB + 3 +: 3];
      if (op_class == CLASS_FMA) begin
        p3_port[lane] = {1'b0, fma_turn[lane]};
      end else if (op_class == CLASS_DIV || op_class == CLASS_STD) begin
        p3_port[lane] = 2'd3;
      end else begin
        p3_port[lane] = 2'd2;
      end
      if (op_class == CLASS_DIV) begin
        p3_lat[lane] = div_lat[p3_payload[lane][P_FMT_LSB +: 2]];
      end else if (op_class == CLASS_STD) begin
        p3_lat[lane] = '0;
      end else begin
        p3_lat[lane] = class_lat[p3_payload[lane][P_CLASS_LSB +: 3]];
      end
    end
  end

  // Count the promotions
  always_comb begin
    promoted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      promoted = promoted + 3'(p3_write[lane]);
    end
  end

endmodule
