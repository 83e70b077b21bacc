// Small scan netlist

module fps (clk, rst_n, test_mode, scan_en, scan_in, scan_out, scan_phase, ren_valid, ren_uop, ren_stall,
  iss_valid, iss_uop, wb_valid, wb_tag, lsu_wake_valid, lsu_wake_tag, lsu_cancel, lsu_std_valid, lsu_std_tag,
  lsu_std_age, flush_valid, flush_age, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack,
  reg_rdata);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 output [1:0] scan_phase;
 input [3:0] ren_valid;
 input [219:0] ren_uop;
 output ren_stall;
 output [3:0] iss_valid;
 output [191:0] iss_uop;
 input [3:0] wb_valid;
 input [27:0] wb_tag;
 input [1:0] lsu_wake_valid;
 input [13:0] lsu_wake_tag;
 input [1:0] lsu_cancel;
 output lsu_std_valid;
 output [6:0] lsu_std_tag;
 output [8:0] lsu_std_age;
 input flush_valid;
 input [8:0] flush_age;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_write;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;

 wire [1:0] phase_n;
 wire [1:0] phase_next;
 wire [3:0] group_enable;
 wire [3:0] group_clk;
 wire chain0_stage0_qn;
 wire chain0_stage1_qn;
 wire chain0_stage2_qn;
 wire chain1_stage0_qn;
 wire chain1_stage1_qn;
 wire chain1_stage2_qn;
 wire chain1_stage3_qn;
 wire chain2_stage0_qn;
 wire chain2_stage1_qn;
 wire chain2_stage2_qn;
 wire chain3_stage0_qn;
 wire chain3_stage1_qn;
 wire chain3_stage2_qn;
 wire chain3_stage3_qn;
 wire chain4_stage0_qn;
 wire chain4_stage1_qn;
 wire chain4_stage2_qn;
 wire chain5_stage0_qn;
 wire chain5_stage1_qn;
 wire chain5_stage2_qn;
 wire chain5_stage3_qn;
 wire chain6_stage0_qn;
 wire chain6_stage1_qn;
 wire chain6_stage2_qn;
 wire chain7_stage0_qn;
 wire chain7_stage1_qn;
 wire chain7_stage2_qn;
 wire chain7_stage3_qn;
 wire chain8_stage0_qn;
 wire chain8_stage1_qn;
 wire chain8_stage2_qn;
 wire chain9_stage0_qn;
 wire chain9_stage1_qn;
 wire chain9_stage2_qn;
 wire chain9_stage3_qn;
 wire chain10_stage0_qn;
 wire chain10_stage1_qn;
 wire chain10_stage2_qn;
 wire chain11_stage0_qn;
 wire chain11_stage1_qn;
 wire chain11_stage2_qn;
 wire chain11_stage3_qn;
 wire chain12_stage0_qn;
 wire chain12_stage1_qn;
 wire chain12_stage2_qn;
 wire chain13_stage0_qn;
 wire chain13_stage1_qn;
 wire chain13_stage2_qn;
 wire chain13_stage3_qn;
 wire chain14_stage0_qn;
 wire chain14_stage1_qn;
 wire chain14_stage2_qn;
 wire chain15_stage0_qn;
 wire chain15_stage1_qn;
 wire chain15_stage2_qn;
 wire chain15_stage3_qn;

 assign scan_phase = ~phase_n;
 assign phase_next = scan_en ? scan_phase + 2'd1 : 2'd0;
 assign group_enable[0] = ~scan_en | (scan_phase == 2'd0);
 assign group_enable[1] = ~scan_en | (scan_phase == 2'd1);
 assign group_enable[2] = ~scan_en | (scan_phase == 2'd2);
 assign group_enable[3] = ~scan_en | (scan_phase == 2'd3);
 assign {ren_stall, iss_valid, iss_uop, lsu_std_valid, lsu_std_tag, lsu_std_age, reg_ack, reg_rdata} = '0;

 DFFHQNx1_ASAP7_75t_R \u_clock_ctrl.scan_phase_q[0]  (.CLK(clk), .D(phase_next[0]), .QN(phase_n[0]));
 DFFHQNx1_ASAP7_75t_R \u_clock_ctrl.scan_phase_q[1]  (.CLK(clk), .D(phase_next[1]), .QN(phase_n[1]));
 ICGx1_ASAP7_75t_R \u_clock_ctrl.u_gate0.u_icg  (.CLK(clk), .ENA(group_enable[0]), .SE(1'b0), .GCLK(group_clk[0]));
 ICGx1_ASAP7_75t_R \u_clock_ctrl.u_gate1.u_icg  (.CLK(clk), .ENA(group_enable[1]), .SE(1'b0), .GCLK(group_clk[1]));
 ICGx1_ASAP7_75t_R \u_clock_ctrl.u_gate2.u_icg  (.CLK(clk), .ENA(group_enable[2]), .SE(1'b0), .GCLK(group_clk[2]));
 ICGx1_ASAP7_75t_R \u_clock_ctrl.u_gate3.u_icg  (.CLK(clk), .ENA(group_enable[3]), .SE(1'b0), .GCLK(group_clk[3]));

 SDFHx1_ASAP7_75t_R chain0_stage0 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0_qn));
 SDFHx1_ASAP7_75t_R chain0_stage1 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain0_stage0_qn), .QN(chain0_stage1_qn));
 SDFHx1_ASAP7_75t_R chain0_stage2 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain0_stage1_qn), .QN(chain0_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_stage2_qn), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_stage0 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_stage0_qn));
 SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain1_stage0_qn), .QN(chain1_stage1_qn));
 SDFHx1_ASAP7_75t_R chain1_stage2 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain1_stage1_qn), .QN(chain1_stage2_qn));
 SDFHx1_ASAP7_75t_R chain1_stage3 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain1_stage2_qn), .QN(chain1_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_stage3_qn), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_stage0 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_stage0_qn));
 SDFHx1_ASAP7_75t_R chain2_stage1 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain2_stage0_qn), .QN(chain2_stage1_qn));
 SDFHx1_ASAP7_75t_R chain2_stage2 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain2_stage1_qn), .QN(chain2_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_stage2_qn), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain3_stage0 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_stage0_qn));
 SDFHx1_ASAP7_75t_R chain3_stage1 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain3_stage0_qn), .QN(chain3_stage1_qn));
 SDFHx1_ASAP7_75t_R chain3_stage2 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain3_stage1_qn), .QN(chain3_stage2_qn));
 SDFHx1_ASAP7_75t_R chain3_stage3 (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(chain3_stage2_qn), .QN(chain3_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain3_stage3_qn), .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_R chain4_stage0 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_stage0_qn));
 SDFHx1_ASAP7_75t_R chain4_stage1 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain4_stage0_qn), .QN(chain4_stage1_qn));
 SDFHx1_ASAP7_75t_R chain4_stage2 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain4_stage1_qn), .QN(chain4_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(chain4_stage2_qn), .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_R chain5_stage0 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_stage0_qn));
 SDFHx1_ASAP7_75t_R chain5_stage1 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain5_stage0_qn), .QN(chain5_stage1_qn));
 SDFHx1_ASAP7_75t_R chain5_stage2 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain5_stage1_qn), .QN(chain5_stage2_qn));
 SDFHx1_ASAP7_75t_R chain5_stage3 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain5_stage2_qn), .QN(chain5_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(chain5_stage3_qn), .Y(scan_out[5]));

 SDFHx1_ASAP7_75t_R chain6_stage0 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_stage0_qn));
 SDFHx1_ASAP7_75t_R chain6_stage1 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain6_stage0_qn), .QN(chain6_stage1_qn));
 SDFHx1_ASAP7_75t_R chain6_stage2 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain6_stage1_qn), .QN(chain6_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(chain6_stage2_qn), .Y(scan_out[6]));

 SDFHx1_ASAP7_75t_R chain7_stage0 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_stage0_qn));
 SDFHx1_ASAP7_75t_R chain7_stage1 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain7_stage0_qn), .QN(chain7_stage1_qn));
 SDFHx1_ASAP7_75t_R chain7_stage2 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain7_stage1_qn), .QN(chain7_stage2_qn));
 SDFHx1_ASAP7_75t_R chain7_stage3 (.CLK(group_clk[1]), .D(1'b0), .SE(scan_en), .SI(chain7_stage2_qn), .QN(chain7_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(chain7_stage3_qn), .Y(scan_out[7]));

 SDFHx1_ASAP7_75t_R chain8_stage0 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_stage0_qn));
 SDFHx1_ASAP7_75t_R chain8_stage1 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain8_stage0_qn), .QN(chain8_stage1_qn));
 SDFHx1_ASAP7_75t_R chain8_stage2 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain8_stage1_qn), .QN(chain8_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_8 (.A(chain8_stage2_qn), .Y(scan_out[8]));

 SDFHx1_ASAP7_75t_R chain9_stage0 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_stage0_qn));
 SDFHx1_ASAP7_75t_R chain9_stage1 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain9_stage0_qn), .QN(chain9_stage1_qn));
 SDFHx1_ASAP7_75t_R chain9_stage2 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain9_stage1_qn), .QN(chain9_stage2_qn));
 SDFHx1_ASAP7_75t_R chain9_stage3 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain9_stage2_qn), .QN(chain9_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_9 (.A(chain9_stage3_qn), .Y(scan_out[9]));

 SDFHx1_ASAP7_75t_R chain10_stage0 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_stage0_qn));
 SDFHx1_ASAP7_75t_R chain10_stage1 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain10_stage0_qn), .QN(chain10_stage1_qn));
 SDFHx1_ASAP7_75t_R chain10_stage2 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain10_stage1_qn), .QN(chain10_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_10 (.A(chain10_stage2_qn), .Y(scan_out[10]));

 SDFHx1_ASAP7_75t_R chain11_stage0 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_stage0_qn));
 SDFHx1_ASAP7_75t_R chain11_stage1 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain11_stage0_qn), .QN(chain11_stage1_qn));
 SDFHx1_ASAP7_75t_R chain11_stage2 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain11_stage1_qn), .QN(chain11_stage2_qn));
 SDFHx1_ASAP7_75t_R chain11_stage3 (.CLK(group_clk[2]), .D(1'b0), .SE(scan_en), .SI(chain11_stage2_qn), .QN(chain11_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_11 (.A(chain11_stage3_qn), .Y(scan_out[11]));

 SDFHx1_ASAP7_75t_R chain12_stage0 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_stage0_qn));
 SDFHx1_ASAP7_75t_R chain12_stage1 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain12_stage0_qn), .QN(chain12_stage1_qn));
 SDFHx1_ASAP7_75t_R chain12_stage2 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain12_stage1_qn), .QN(chain12_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_12 (.A(chain12_stage2_qn), .Y(scan_out[12]));

 SDFHx1_ASAP7_75t_R chain13_stage0 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_stage0_qn));
 SDFHx1_ASAP7_75t_R chain13_stage1 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain13_stage0_qn), .QN(chain13_stage1_qn));
 SDFHx1_ASAP7_75t_R chain13_stage2 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain13_stage1_qn), .QN(chain13_stage2_qn));
 SDFHx1_ASAP7_75t_R chain13_stage3 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain13_stage2_qn), .QN(chain13_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_13 (.A(chain13_stage3_qn), .Y(scan_out[13]));

 SDFHx1_ASAP7_75t_R chain14_stage0 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_stage0_qn));
 SDFHx1_ASAP7_75t_R chain14_stage1 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain14_stage0_qn), .QN(chain14_stage1_qn));
 SDFHx1_ASAP7_75t_R chain14_stage2 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain14_stage1_qn), .QN(chain14_stage2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_14 (.A(chain14_stage2_qn), .Y(scan_out[14]));

 SDFHx1_ASAP7_75t_R chain15_stage0 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_stage0_qn));
 SDFHx1_ASAP7_75t_R chain15_stage1 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain15_stage0_qn), .QN(chain15_stage1_qn));
 SDFHx1_ASAP7_75t_R chain15_stage2 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain15_stage1_qn), .QN(chain15_stage2_qn));
 SDFHx1_ASAP7_75t_R chain15_stage3 (.CLK(group_clk[3]), .D(1'b0), .SE(scan_en), .SI(chain15_stage2_qn), .QN(chain15_stage3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_15 (.A(chain15_stage3_qn), .Y(scan_out[15]));

endmodule
