// Clock and reset control

module fps_clock_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [1:0] scan_phase,
  output logic [3:0] group_clk,
  output logic       reg_domain_clk,
  output logic       core_rst,
  output logic       reg_rst
);

  logic [1:0] scan_phase_q;
  logic [3:0] group_enable;

  // Count shift phases
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      scan_phase_q <= 2'd0;
    end else begin
      scan_phase_q <= scan_phase_q + 2'd1;
    end
  end

  assign scan_phase = scan_phase_q;

  // Enable one group per shift edge
  assign group_enable[0] = !scan_en | (scan_phase_q == 2'd0);
  assign group_enable[1] = !scan_en | (scan_phase_q == 2'd1);
  assign group_enable[2] = !scan_en | (scan_phase_q == 2'd2);
  assign group_enable[3] = !scan_en | (scan_phase_q == 2'd3);

  // Gate each group clock
  fps_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[0])
  );

  fps_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[1])
  );

  fps_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[2])
  );

  fps_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[3])
  );

  // Select the register-domain clock
  fps_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (group_clk[3]),
    .select  (test_mode),
    .clk_out (reg_domain_clk)
  );

  // Synchronize the resets
  // The reset is inverted at the pin so that each synchronizer's last flop drives the active-high reset directly.
  // The core synchronizer is on a group clock because every flop but the phase counter must sit in a scan group.
  fps_sync u_core_reset_sync (
    .clk      (group_clk[0]),
    .rst      (1'b0),
    .async_in (~rst_n),
    .sync_out (core_rst)
  );

  fps_sync u_reg_reset_sync (
    .clk      (reg_domain_clk),
    .rst      (1'b0),
    .async_in (~reg_rst_n),
    .sync_out (reg_rst)
  );

endmodule
