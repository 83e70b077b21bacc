// NRB payload SRAM wrapper

module fps_sram_32x46
  import fps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rd_en,
  input  logic [BANK_IDX_W-1:0] rd_addr,
  output logic [PAYLOAD_W-1:0]  rd_data,
  input  logic                  wr_en,
  input  logic [BANK_IDX_W-1:0] wr_addr,
  input  logic [PAYLOAD_W-1:0]  wr_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rdata_out (rd_data),
    .wclk      (clk),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wdata_in  (wr_data),
    .wmask_in  ({PAYLOAD_W{1'b1}})
  );

endmodule
