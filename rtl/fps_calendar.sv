// Result-bus calendar of one writeback port

module fps_calendar
  import fps_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Window, I stage
  input  logic mark,
  input  logic [LAT_W-1:0] mark_lat,

  // Window, S stage
  output logic [31:0] busy
);

  logic [31:0] busy_q;
  logic [31:0] claim;

  // Index the claimed slot from the next cycle
  always_comb begin
    claim = '0;
    for (int k = 0; k + 2 < 32; k++) begin
      claim[k] = mark & (mark_lat == LAT_W'(k + 2));
    end
  end

  // Advance one slot a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
    end else begin
      busy_q <= {1'b0, busy_q[31:1]} | claim;
    end
  end

  assign busy = busy_q;

endmodule
