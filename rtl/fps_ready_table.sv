// Ready-time table

module fps_ready_table
  import fps_pkg::*;
#(
  localparam int READS = 12,
  localparam int RECOVERY_WRITES = 2
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [STAMP_W-1:0]                      now,

  // Dispatch reads (D2)
  input  logic [READS-1:0][TAG_W-1:0]             rd_tag,
  output logic [READS-1:0][STAMP_W-1:0]           rd_stamp,
  output logic [READS-1:0]                        rd_passed,

  // Dispatch writes (D4)
  input  logic [LANES-1:0]                        wr_en,
  input  logic [LANES-1:0][TAG_W-1:0]             wr_tag,
  input  logic [LANES-1:0][STAMP_W-1:0]           wr_stamp,

  // Recovery writes
  input  logic [RECOVERY_WRITES-1:0]              rec_wr_en,
  input  logic [RECOVERY_WRITES-1:0][TAG_W-1:0]   rec_wr_tag,
  input  logic [RECOVERY_WRITES-1:0][STAMP_W-1:0] rec_wr_stamp
);

  localparam int WRITES = LANES + RECOVERY_WRITES;

  // A written stamp more than MAX_AHEAD cycles after now has already passed.
  function automatic logic not_after(logic [STAMP_W-1:0] stamp, logic [STAMP_W-1:0] current);
    logic [STAMP_W-1:0] distance;
    distance = stamp - current;
    return (distance == '0) | distance[STAMP_W-1];
  endfunction

  logic [REGS-1:0][STAMP_W-1:0]   stamp;
  logic [REGS-1:0]                passed;

  logic [WRITES-1:0]              write_en;
  logic [WRITES-1:0][TAG_W-1:0]   write_tag;
  logic [WRITES-1:0][STAMP_W-1:0] write_stamp;
  logic [WRITES-1:0]              write_passed;
  logic [REGS-1:0]                entry_write;
  logic [REGS-1:0][STAMP_W-1:0]   entry_stamp;
  logic [REGS-1:0]                entry_passed;

  // Order the write ports, lowest priority first
  always_comb begin
    for (int port = 0; port < RECOVERY_WRITES; port++) begin
      write_en[port] = rec_wr_en[port];
      write_tag[port] = rec_wr_tag[port];
      write_stamp[port] = rec_wr_stamp[port];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_en[RECOVERY_WRITES + lane] = wr_en[lane];
      write_tag[RECOVERY_WRITES + lane] = wr_tag[lane];
      write_stamp[RECOVERY_WRITES + lane] = wr_stamp[lane];
    end
    for (int port = 0; port < WRITES; port++) begin
      write_passed[port] = not_after(write_stamp[port], now);
    end
  end

  // Pick one write port for each entry, the last matching port wins
  always_comb begin
    for (int entry = 0; entry < REGS; entry++) begin
      logic [WRITES-1:0] hit;
      logic [WRITES-1:0] pick;
      for (int port = 0; port < WRITES; port++) begin
        hit[port] = write_en[port] & (write_tag[port] == TAG_W'(entry));
      end
      entry_write[entry] = |hit;
      entry_stamp[entry] = '0;
      entry_passed[entry] = 1'b0;
      for (int port = 0; port < WRITES; port++) begin
        pick[port] = hit[port] & ~(|(hit >> (port + 1)));
        entry_stamp[entry] = entry_stamp[entry] | ({STAMP_W{pick[port]}} & write_stamp[port]);
        entry_passed[entry] = entry_passed[entry] | (pick[port] & write_passed[port]);
      end
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= '0;
      passed <= '1;
    end else begin
      for (int entry = 0; entry < REGS; entry++) begin
        if (entry_write[entry]) begin
          stamp[entry] <= entry_stamp[entry];
          passed[entry] <= entry_passed[entry];
        end else begin
          passed[entry] <= passed[entry] | (stamp[entry] == now);
        end
      end
    end
  end

  // Read ports
  always_comb begin
    for (int port = 0; port < READS; port++) begin
      rd_stamp[port] = stamp[rd_tag[port]];
      rd_passed[port] = passed[rd_tag[port]];
    end
  end

endmodule
