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
  localparam int LOW_W = 16;
  localparam int HIGH_W = 32 - LOW_W;

  logic [2:0]                      dispatched_q;
  logic [2:0]                      promoted_q;
  logic [PORTS-1:0]                issued_q;
  logic [CANCEL_W-1:0]             cancelled_q;
  logic [2:0]                      refiled_q;
  logic                            flushed_q;
  logic                            stalled_q;
  logic                            window_full_q;
  logic [COUNTERS-1:0][LOW_W-1:0]  increment;
  logic [COUNTERS-1:0][LOW_W-1:0]  low_q;
  logic [COUNTERS-1:0]             carry_q;
  logic [COUNTERS-1:0][HIGH_W-1:0] high_q;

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
  assign increment[0] = LOW_W'(dispatched_q);
  assign increment[1] = LOW_W'(promoted_q);
  assign increment[2] = LOW_W'(issued_q[0]);
  assign increment[3] = LOW_W'(issued_q[1]);
  assign increment[4] = LOW_W'(issued_q[2]);
  assign increment[5] = LOW_W'(issued_q[3]);
  assign increment[6] = LOW_W'(cancelled_q);
  assign increment[7] = LOW_W'(refiled_q);
  assign increment[8] = LOW_W'(flushed_q);
  assign increment[9] = LOW_W'(stalled_q);
  assign increment[10] = LOW_W'(window_full_q);

  // Count while enabled
  // The carry out of the low half reaches the high half one cycle later, so no carry crosses all 32 bits in a
  // cycle. The count that leaves for the snapshot adds the carry still held, so it reads as a plain counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_q <= '0;
      carry_q <= '0;
      high_q <= '0;
    end else if (count_en) begin
      for (int i = 0; i < COUNTERS; i++) begin
        {carry_q[i], low_q[i]} <= {1'b0, low_q[i]} + {1'b0, increment[i]};
        high_q[i] <= high_q[i] + HIGH_W'(carry_q[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count[i] = {high_q[i] + HIGH_W'(carry_q[i]), low_q[i]};
    end
  end

endmodule
