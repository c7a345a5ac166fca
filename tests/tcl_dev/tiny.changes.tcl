# kupang-scan change list 1
ks::begin tiny stitch
ks::swap {u_rx.f_reg[0]} DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
ks::swap {u_rx.f_reg[1]} DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
ks::swap u_rx.p_reg DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
ks::swap u_core.a_reg[0] DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ks::swap u_core.a_reg[1] DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ks::swap {u_core.a_reg[2]} DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
ks::swap {u_core.g_reg[0]} DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ks::swap {u_core.g_reg[1]} DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ks::swap u_rx.i_reg DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ks::add_inst ks_lockup_0_0 DLLx1_ASAP7_75t_R 27000 32130 R0
ks::add_net ks_0_0
ks::connect {u_rx.f_reg[0]} SI {scan_in[0]}
ks::connect {u_rx.f_reg[1]} SI n_f0
ks::connect u_rx.p_reg SI n_f1
ks::connect ks_lockup_0_0 D n_p0
ks::connect ks_lockup_0_0 CLK clk_b_n
ks::connect ks_lockup_0_0 Q ks_0_0
ks::connect {u_core.a_reg[0]} SI ks_0_0
ks::connect {u_core.a_reg[1]} SI n_a0
ks::disconnect_port {scan_out[0]} tie_lo
ks::connect_port {scan_out[0]} n_a1
ks::connect {u_core.a_reg[2]} SI {scan_in[1]}
ks::disconnect {u_core.a_reg[3]} SI tie_lo
ks::connect {u_core.a_reg[3]} SI n_a2
ks::connect {u_core.g_reg[0]} SI n_a3
ks::connect {u_core.g_reg[1]} SI n_g0
ks::connect u_rx.i_reg SI n_g1
ks::disconnect_port {scan_out[1]} tie_lo
ks::connect_port {scan_out[1]} n_i0
ks::disconnect {u_core.a_reg[3]} SE tie_lo
ks::disconnect u_core.gate_g SE tie_lo
ks::connect u_core.gate_g SE scan_en
ks::connect {u_rx.f_reg[0]} SE scan_en
ks::connect {u_rx.f_reg[1]} SE scan_en
ks::connect u_rx.p_reg SE scan_en
ks::connect {u_core.a_reg[0]} SE scan_en
ks::connect {u_core.a_reg[1]} SE scan_en
ks::connect {u_core.a_reg[2]} SE scan_en
ks::connect {u_core.a_reg[3]} SE scan_en
ks::connect {u_core.g_reg[0]} SE scan_en
ks::connect {u_core.g_reg[1]} SE scan_en
ks::connect u_rx.i_reg SE scan_en
ks::legalized
