// Reset from unknown state

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 200;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic [1:0]   scan_phase;
  logic         ren_stall;
  logic [3:0]   iss_valid;
  logic [191:0] iss_uop;
  logic         lsu_std_valid;
  logic [6:0]   lsu_std_tag;
  logic [8:0]   lsu_std_age;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Keep every request idle and every data input at zero, so that only the state is unknown
  fps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase),
    .ren_valid      (4'b0),
    .ren_uop        (220'b0),
    .ren_stall      (ren_stall),
    .iss_valid      (iss_valid),
    .iss_uop        (iss_uop),
    .wb_valid       (4'b0),
    .wb_tag         (28'b0),
    .lsu_wake_valid (2'b0),
    .lsu_wake_tag   (14'b0),
    .lsu_cancel     (2'b0),
    .lsu_std_valid  (lsu_std_valid),
    .lsu_std_tag    (lsu_std_tag),
    .lsu_std_age    (lsu_std_age),
    .flush_valid    (1'b0),
    .flush_age      (9'b0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'b0),
    .reg_wdata      (32'b0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // Run clk at 850 MHz and reg_clk at 200 MHz
  always #0.588 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // Print the control outputs after every clk edge
  initial begin
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      $display("cycle %0d reset %0d ren_stall %b iss_valid %b lsu_std_valid %b reg_ack %b scan_phase %b",
               cycle, cycle <= RESET_CYCLES, ren_stall, iss_valid, lsu_std_valid, reg_ack, scan_phase);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    end
    $display("done");
    $finish;
  end

endmodule
