// Event counters

module fps_counters
  import fps_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                count_en,
  input  logic [2:0]                          dispatched,
  input  logic [2:0]                          promoted,
  input  logic [PORTS-1:0]                    issued,
  input  logic [$clog2(WINDOW_DEPTH + 5)-1:0] cancelled,
  input  logic [2:0]                          refiled,
  input  logic                                flushed,
  input  logic                                stalled,
  input  logic                                window_full,
  output logic [COUNTERS-1:0][31:0]           count
);

  localparam int CANCEL_W = $clog2(WINDOW_DEPTH + 5);

  logic [2:0]                dispatched_q;
  logic [2:0]                promoted_q;
  logic [PORTS-1:0]          issued_q;
  logic [CANCEL_W-1:0]       cancelled_q;
  logic [2:0]                refiled_q;
  logic                      flushed_q;
  logic                      stalled_q;
  logic                      window_full_q;
  logic [COUNTERS-1:0][31:0] increment;
  logic [COUNTERS-1:0][31:0] count_q;

  // Register the events
  // The events are registered on arrival because their sources lie across the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatched_q <= '0;
      promoted_q <= '0;
      issued_q <= '0;
      cancelled_q <= '0;
      refiled_q <= '0;
      flushed_q <= 1'b0;
      stalled_q <= 1'b0;
      window_full_q <= 1'b0;
    end else begin
      dispatched_q <= dispatched;
      promoted_q <= promoted;
      issued_q <= issued;
      cancelled_q <= cancelled;
      refiled_q <= refiled;
      flushed_q <= flushed;
      stalled_q <= stalled;
      window_full_q <= window_full;
    end
  end

  // Order the increments as in the register map
  assign increment[0] = 32'(dispatched_q);
  assign increment[1] = 32'(promoted_q);
  assign increment[2] = 32'(issued_q[0]);
  assign increment[3] = 32'(issued_q[1]);
  assign increment[4] = 32'(issued_q[2]);
  assign increment[5] = 32'(issued_q[3]);
  assign increment[6] = 32'(cancelled_q);
  assign increment[7] = 32'(refiled_q);
  assign increment[8] = 32'(flushed_q);
  assign increment[9] = 32'(stalled_q);
  assign increment[10] = 32'(window_full_q);

  // Count while enabled
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (count_en) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= count_q[i] + increment[i];
      end
    end
  end

  assign count = count_q;

endmodule
