// Held copy read by another domain

module held (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [3:0] value,
  output logic [3:0] copy_out,
  output logic [3:0] kept_out
);

  logic [3:0] copy_q;
  logic [3:0] kept_q;

  // Copy with a reset of its own domain
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_q <= '0;
    end else if (load) begin
      copy_q <= value;
    end
  end

  // Copy changed only by its load
  always_ff @(posedge clk) begin
    if (load) begin
      kept_q <= value;
    end
  end

  assign copy_out = copy_q;
  assign kept_out = kept_q;

endmodule
