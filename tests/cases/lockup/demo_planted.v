// Demo block with its lockup latch wired to a functional gate input

module lockup_demo (clk_a, clk_b, rst_n, scan_en, test_mode, scan_in, scan_out, data_in,
    data_out);
 input clk_a;
 input clk_b;
 input rst_n;
 input scan_en;
 input test_mode;
 input scan_in;
 output scan_out;
 input [1:0] data_in;
 output [1:0] data_out;

 wire rst_ok;
 wire mix_a0, mix_a1, mix_b0, mix_b1;
 wire d_a0, d_a1, d_b0, d_b1;
 wire qa0, qa1, qb0, qb1;
 wire gclk_b;
 wire ks_0_0;

 // reset, disabled in test mode
 OR2x2_ASAP7_75t_R u_rst (.A(rst_n), .B(test_mode), .Y(rst_ok));

 // clk_a domain
 XOR2xp5_ASAP7_75t_R u_a0_mix (.A(data_in[0]), .B(qa1), .Y(mix_a0));
 AND2x2_ASAP7_75t_R u_a0_rst (.A(mix_a0), .B(rst_ok), .Y(d_a0));
 SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(d_a0), .SE(scan_en), .SI(scan_in), .QN(qa0));
 XNOR2xp5_ASAP7_75t_R u_a1_mix (.A(qa0), .B(qa1), .Y(mix_a1));
 AND2x2_ASAP7_75t_R u_a1_rst (.A(mix_a1), .B(rst_ok), .Y(d_a1));
 SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(d_a1), .SE(scan_en), .SI(qa0), .QN(qa1));

 // lockup latch from clk_a to clk_b
 DLLx1_ASAP7_75t_R ks_lockup_0_0 (.CLK(clk_a), .D(qa1), .Q(ks_0_0));

 // clk_b domain, with a gated register
 XOR2xp5_ASAP7_75t_R u_b0_mix (.A(data_in[1]), .B(qa1), .Y(mix_b0));
 AND2x2_ASAP7_75t_R u_b0_rst (.A(mix_b0), .B(rst_ok), .Y(d_b0));
 SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_b), .D(d_b0), .SE(scan_en), .SI(ks_0_0), .QN(qb0));
 ICGx1_ASAP7_75t_R b_gate (.CLK(clk_b), .ENA(data_in[1]), .SE(scan_en), .GCLK(gclk_b));
 XOR2xp5_ASAP7_75t_R u_b1_mix (.A(ks_0_0), .B(data_in[0]), .Y(mix_b1));
 AND2x2_ASAP7_75t_R u_b1_rst (.A(mix_b1), .B(rst_ok), .Y(d_b1));
 SDFHx1_ASAP7_75t_R b1_reg (.CLK(gclk_b), .D(d_b1), .SE(scan_en), .SI(qb0), .QN(qb1));

 // outputs
 BUFx2_ASAP7_75t_R u_scan_out (.A(qb1), .Y(scan_out));
 INVx1_ASAP7_75t_R u_out0 (.A(qa1), .Y(data_out[0]));
 INVx1_ASAP7_75t_R u_out1 (.A(qb1), .Y(data_out[1]));
endmodule
