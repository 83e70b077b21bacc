// Scan shift harness

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_layout::*;

  logic         clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         reg_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  wire [CHAIN_MAX-1:0] chain_state [CHAINS];
  wire [OTHERS-1:0] other_state;
  wire [SRAM_CLOCKS-1:0] sram_clock;
  logic [SRAM_CLOCKS-1:0] sram_clock_last = '0;
  int sram_edges = 0;
  logic [CHAIN_MAX-1:0] chain_last [CHAINS];
  logic [OTHERS-1:0] other_last;
  logic [15:0] pattern [WINDOWS];
  int changes [4];
  int other_changes;
  logic [1:0] phase;
  int edge_count;

  // Hold both resets and the functional inputs; a shift needs neither
  fps dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
    .reg_rst_n      (1'b0),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'b0),
    .reg_wdata      (32'b0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  scan_shift_probe probe (
    .chain_state (chain_state),
    .other_state (other_state),
    .sram_clock  (sram_clock)
  );

  // Count rising edges of the SRAM clock pins while scan_en is high
  always @(sram_clock) begin
    for (int pin = 0; pin < SRAM_CLOCKS; pin++) begin
      if (scan_en && sram_clock[pin] !== 1'b0 && sram_clock_last[pin] !== sram_clock[pin]) begin
        sram_edges++;
      end
    end
    sram_clock_last = sram_clock;
  end

  // Run clk at 1 GHz
  always #0.5 clk = ~clk;

  // Keep the flop states of the last edge
  task automatic remember();
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_last[chain] = chain_state[chain];
    end
    other_last = other_state;
  endtask

  // Count the flops of each group that changed state on the last edge
  task automatic count_changes();
    changes = '{default: 0};
    other_changes = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < CHAIN_MAX; bit_index++) begin
        if (chain_state[chain][bit_index] !== chain_last[chain][bit_index]) begin
          changes[CHAIN_GROUP[chain]]++;
        end
      end
    end
    for (int bit_index = 0; bit_index < OTHERS; bit_index++) begin
      if (other_state[bit_index] !== other_last[bit_index]) begin
        other_changes++;
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("pattern=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +pattern= file");
    end
    $readmemh(path, pattern);

    // Take the test settings of the chain file, if it gives them
    void'($value$plusargs("test_mode=%d", test_mode));
    void'($value$plusargs("reg_clk=%d", reg_clk));

    // Clear the phase counter with one edge while scan_en is low
    @(negedge clk);
    $display("start phase %b out %b", scan_phase, scan_out);
    remember();
    scan_en = 1'b1;

    // Apply each pattern bit for four edges, so that every group takes it once
    edge_count = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      scan_in = pattern[window];
      for (int step = 0; step < 4; step++) begin
        phase = scan_phase;
        @(negedge clk);
        count_changes();
        remember();
        $display("edge %0d phase %b changes %0d %0d %0d %0d other %0d out %b", edge_count, phase,
                 changes[0], changes[1], changes[2], changes[3], other_changes, scan_out);
        edge_count++;
      end
      if (window >= WINDOWS - SNAPSHOTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $display("state %0d %0d %b", window, chain, chain_state[chain]);
        end
      end
    end
    $display("sram_edges %0d", sram_edges);
    $display("done %0d edges", edge_count);
    $finish;
  end

endmodule
