// Non-ready buffer bank

module fps_nrb_bank
  import fps_pkg::*;
#(
  parameter int BANK = 0,
  localparam int REFILE_PORTS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [STAMP_W-1:0]                     now,

  // Dispatch write
  input  logic                                   wr_en,
  input  logic [BANK_IDX_W-1:0]                  wr_idx,
  input  logic [STAMP_W-1:0]                     wr_stamp,
  input  logic [AGE_W-1:0]                       wr_age,
  input  logic [PAYLOAD_W-1:0]                   wr_payload,
  output logic [BANK_IDX_W:0]                    free_count,
  output logic [BANK_IDX_W-1:0]                  free_idx,

  // Promotion
  output logic                                   offer,
  output logic [BANK_IDX_W-1:0]                  offer_idx,
  output logic [AGE_W-1:0]                       offer_age,
  input  logic                                   grant,
  input  logic                                   hold,
  output logic [PAYLOAD_W-1:0]                   rd_data,

  // Release from issue
  input  logic [PORTS-1:0]                       release_en,
  input  logic [PORTS-1:0][NRB_ID_W-1:0]         release_id,

  // Refile from recovery
  input  logic [REFILE_PORTS-1:0]                refile_en,
  input  logic [REFILE_PORTS-1:0][BANK_IDX_W-1:0] refile_idx,
  input  logic [STAMP_W-1:0]                     refile_stamp,
  input  logic [REFILE_PORTS-1:0]                refile_parked,
  input  logic                                   unpark,

  // Flush
  input  logic                                   flush_q,
  input  logic [AGE_W-1:0]                       flush_age_q
);

  localparam int ENTRIES = BANK_ENTRIES;

  // Ages lie within 255 of each other, so the sign of the distance alone orders them.
  function automatic logic is_younger(logic [AGE_W-1:0] op_age, logic [AGE_W-1:0] reference);
    logic [AGE_W-1:0] distance;
    distance = reference - op_age;
    return distance[AGE_W-1];
  endfunction

  // A stamp from now to now + PROMOTE_LEAD + 1 makes the entry due in the next cycle.
  function automatic logic comes_due(logic [STAMP_W-1:0] due_stamp, logic [STAMP_W-1:0] current);
    logic [STAMP_W-1:0] distance;
    distance = due_stamp - current;
    return distance <= STAMP_W'(PROMOTE_LEAD + 1);
  endfunction

  function automatic logic [ENTRIES-1:0] prefix_or(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return seen;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(logic [ENTRIES-1:0] bits);
    return bits & ~(prefix_or(bits) << 1);
  endfunction

  function automatic logic [BANK_IDX_W:0] count_ones(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0][BANK_IDX_W:0] partial;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      partial[entry] = (BANK_IDX_W + 1)'(bits[entry]);
    end
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int entry = 0; entry < ENTRIES; entry = entry + 2 * span) begin
        partial[entry] = partial[entry] + partial[entry + span];
      end
    end
    return partial[0];
  endfunction

  function automatic logic [BANK_IDX_W-1:0] encode(logic [ENTRIES-1:0] one_hot);
    logic [BANK_IDX_W-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      index = index | ({BANK_IDX_W{one_hot[entry]}} & BANK_IDX_W'(entry));
    end
    return index;
  endfunction

  // Entry state
  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              in_flight;
  logic [ENTRIES-1:0]              due_flag;
  logic [ENTRIES-1:0]              parked;
  logic [ENTRIES-1:0]              park_hit;
  logic [ENTRIES-1:0][STAMP_W-1:0] stamp;
  logic [ENTRIES-1:0][AGE_W-1:0]   age;

  logic [BANK_IDX_W-1:0]           read_addr;
  logic [BANK_IDX_W-1:0]           read_addr_q;

  logic                            write_due;
  logic                            refile_due;
  logic [STAMP_W-1:0]              due_mark;
  logic [ENTRIES-1:0]              write_hit;
  logic [ENTRIES-1:0]              release_hit;
  logic [ENTRIES-1:0]              refile_hit;
  logic [ENTRIES-1:0]              flush_hit;
  logic [ENTRIES-1:0]              candidate;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              pick;

  // Flag new stamps that come due
  // Every due flag is set one cycle ahead, so an entry is offered straight from its flops.
  assign write_due = comes_due(wr_stamp, now);
  assign refile_due = comes_due(refile_stamp, now);
  assign due_mark = now + STAMP_W'(PROMOTE_LEAD + 1);

  // Decode the write, release and refile ports
  always_comb begin
    write_hit = '0;
    release_hit = '0;
    refile_hit = '0;
    park_hit = '0;
    write_hit[wr_idx] = wr_en;
    for (int port = 0; port < PORTS; port++) begin
      if (release_en[port] && release_id[port][NRB_ID_W-1:BANK_IDX_W] == (NRB_ID_W - BANK_IDX_W)'(BANK)) begin
        release_hit[release_id[port][BANK_IDX_W-1:0]] = 1'b1;
      end
    end
    for (int port = 0; port < REFILE_PORTS; port++) begin
      if (refile_en[port]) begin
        refile_hit[refile_idx[port]] = 1'b1;
        park_hit[refile_idx[port]] = refile_parked[port];
      end
    end
  end

  // Compare every entry with the flush age
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flush_hit[entry] = flush_q & is_younger(age[entry], flush_age_q);
    end
  end

  // Order the entries by age
  // A bank takes at most one write a cycle and ages grow in dispatch order, so an entry is older than every
  // entry written after it. One flop is kept for each pair i < j, set when i is the older.
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0] order_q;

  // Rewrite a pair when either entry is written
  // A pair is read only while both entries are valid, and the later write has then set it, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (write_hit[i]) begin
          order_q[pair_index(i, j)] <= 1'b0;
        end else if (write_hit[j]) begin
          order_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        older[i][j] = order_q[pair_index(i, j)];
        older[j][i] = ~order_q[pair_index(i, j)];
      end
    end
  end

  // Pick the oldest due entry
  always_comb begin
    candidate = valid & ~in_flight & due_flag;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic older_candidate;
      older_candidate = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        older_candidate = older_candidate | (candidate[other] & older[other][entry]);
      end
      pick[entry] = candidate[entry] & ~older_candidate;
    end
  end

  assign offer = |candidate;
  assign offer_idx = encode(pick);

  always_comb begin
    offer_age = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      offer_age = offer_age | ({AGE_W{pick[entry]}} & age[entry]);
    end
  end

  // Find the lowest free entry
  assign free_idx = encode(first_one(~valid));
  assign free_count = count_ones(~valid);

  // Update the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      in_flight <= '0;
      due_flag <= '0;
      parked <= '0;
      stamp <= '0;
      age <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        valid[entry] <= write_hit[entry] | (valid[entry] & ~release_hit[entry] & ~flush_hit[entry]);
        in_flight[entry] <= ~write_hit[entry] & ~refile_hit[entry] & (in_flight[entry] | (grant & pick[entry]));
        if (write_hit[entry]) begin
          stamp[entry] <= wr_stamp;
          due_flag[entry] <= write_due;
          parked[entry] <= 1'b0;
          age[entry] <= wr_age;
        end else if (refile_hit[entry]) begin
          stamp[entry] <= refile_stamp;
          due_flag[entry] <= refile_due & ~park_hit[entry];
          parked[entry] <= park_hit[entry];
        end else if (parked[entry]) begin
          due_flag[entry] <= unpark;
          parked[entry] <= ~unpark;
        end else begin
          due_flag[entry] <= due_flag[entry] | (stamp[entry] == due_mark);
        end
      end
    end
  end

  // Read the offered entry, or the held one again
  // The read is enabled by the offer rather than the grant, which keeps the promotion round trip off the macro pins.
  assign read_addr = hold ? read_addr_q : offer_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr_q <= '0;
    end else begin
      read_addr_q <= read_addr;
    end
  end

  fps_sram_32x46 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (offer | hold),
    .rd_addr (read_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_idx),
    .wr_data (wr_payload)
  );

endmodule
