// NRB payload SRAM wrapper

module fps_sram_32x46
  import fps_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rd_en,
  input  logic [BANK_IDX_W-1:0] rd_addr,
  output logic [PAYLOAD_W-1:0]  rd_data,
  input  logic                  wr_en,
  input  logic [BANK_IDX_W-1:0] wr_addr,
  input  logic [PAYLOAD_W-1:0]  wr_data
);

  logic rd_clk_enable;
  logic wr_clk_enable;
  logic rd_clk;
  logic wr_clk;
  (* keep *) logic clk_enable_observed;

  // Clock each port only in a cycle that uses it
  // Both gates stay closed while scan_en is high, so shifting leaves the SRAM and its read data unchanged.
  assign rd_clk_enable = rd_en & ~scan_en;
  assign wr_clk_enable = wr_en & ~scan_en;

  fps_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_clk_enable),
    .test_enable (1'b0),
    .gated_clk   (rd_clk)
  );

  fps_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_clk_enable),
    .test_enable (1'b0),
    .gated_clk   (wr_clk)
  );

  // Observe both gate enables in a scan flop
  // The SRAM is a black box to pattern generation, so this flop is what makes the enables testable in capture.
  // Nothing reads it until the scan chains are stitched, so it is kept by attribute.
  always_ff @(posedge clk) begin
    clk_enable_observed <= rd_clk_enable ^ wr_clk_enable;
  end

  fakeregfile_32x46 u_macro (
    .rclk      (rd_clk),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wdata_in  (wr_data),
    .wmask_in  ({PAYLOAD_W{1'b1}})
  );

endmodule
