module tiny (clk_a, clk_b, rst_n, en, din, dout, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input en;
  input [3:0] din;
  output [3:0] dout;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire n_a0, n_a1, n_a2, n_a3;
  wire n_x0, n_x1, n_f0, n_f1, n_g0, n_g1;
  wire gclk_a, clk_b_n, tie_lo, tie_hi, n_sync;
  wire [31:0] ram_q;
  wire n_l0, n_p0, n_i0;

  TIELOx1_ASAP7_75t_R tie0 (.L(tie_lo));
  assign scan_out[0] = tie_lo;
  assign scan_out[1] = tie_lo;

  DFFHQNx1_ASAP7_75t_R \u_core.a_reg[0] (.CLK(clk_a), .D(din[0]), .QN(n_a0));
  DFFHQNx1_ASAP7_75t_R \u_core.a_reg[1] (.CLK(clk_a), .D(n_x0), .QN(n_a1));
  DFFHQNx2_ASAP7_75t_R \u_core.a_reg[2] (.CLK(clk_a), .D(n_x1), .QN(n_a2));
  SDFHx1_ASAP7_75t_R \u_core.a_reg[3] (.CLK(clk_a), .D(n_a2), .SI(tie_lo), .SE(tie_lo), .QN(n_a3));
  XOR2xp5_ASAP7_75t_R \u_core.x0 (.A(n_a0), .B(din[1]), .Y(n_x0));
  NAND2xp5_ASAP7_75t_R \u_core.x1 (.A(n_a1), .B(n_f1), .Y(n_x1));

  DFFLQNx1_ASAP7_75t_R \u_rx.f_reg[0] (.CLK(clk_b), .D(din[2]), .QN(n_f0));
  DFFLQNx1_ASAP7_75t_R \u_rx.f_reg[1] (.CLK(clk_b), .D(n_f0), .QN(n_f1));

  ICGx1_ASAP7_75t_R \u_core.gate_g (.CLK(clk_a), .ENA(en), .SE(tie_lo), .GCLK(gclk_a));
  DFFHQNx1_ASAP7_75t_R \u_core.g_reg[0] (.CLK(gclk_a), .D(n_a3), .QN(n_g0));
  DFFHQNx1_ASAP7_75t_R \u_core.g_reg[1] (.CLK(gclk_a), .D(n_g0), .QN(n_g1));

  INVx2_ASAP7_75t_R \u_rx.clk_inv (.A(clk_b), .Y(clk_b_n));
  DFFHQNx1_ASAP7_75t_R \u_rx.i_reg (.CLK(clk_b_n), .D(n_g1), .QN(n_i0));
  DFFLQNx1_ASAP7_75t_R \u_rx.p_reg (.CLK(clk_b_n), .D(n_i0), .QN(n_p0));

  DFFASRHQNx1_ASAP7_75t_R \u_rst.sync_reg (.CLK(clk_a), .D(din[3]), .RESETN(rst_n), .SETN(tie_hi), .QN(n_sync));
  TIEHIx1_ASAP7_75t_R tie1 (.H(tie_hi));

  DLLx1_ASAP7_75t_R \u_core.lat (.CLK(clk_a), .D(n_p0), .Q(n_l0));

  fakeram7_256x32 \u_mem.ram0 (.clk(clk_a), .ce_in(en), .we_in(n_l0), .rd_out(ram_q));

  BUFx2_ASAP7_75t_R \u_out.b0 (.A(n_g1), .Y(dout[0]));
  BUFx2_ASAP7_75t_R \u_out.b1 (.A(n_p0), .Y(dout[1]));
  BUFx2_ASAP7_75t_R \u_out.b2 (.A(n_sync), .Y(dout[2]));
  BUFx2_ASAP7_75t_R \u_out.b3 (.A(ram_q[0]), .Y(dout[3]));
endmodule
