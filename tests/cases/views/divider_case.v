// Divided clock case of the hand-off views

module divider_case (core_clk, s_axi_wvalid, s_axi_rvalid, in_valid, out_valid);
  input core_clk;
  input s_axi_wvalid;
  input in_valid;
  output s_axi_rvalid;
  output out_valid;

  wire clk_root, core_leaf, core_leaf_2, div_qn, div_clk, cfg_leaf, cfg_leaf_2, test_low;
  wire wvalid_qn, reply_qn, reply_late, close_qn, held_qn, in_qn, out_qn, spare_qn;
  wire [3:0] delay;

  // Clock trunk, with the divider and the cfg_clk gate as core sinks
  BUFx12_ASAP7_75t_L clock_trunk_buffer_0 (.A(core_clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L core_buffer_1 (.A(clk_root), .Y(core_leaf));
  BUFx4_ASAP7_75t_L core_buffer_2 (.A(core_leaf), .Y(core_leaf_2));
  DFFHQNx1_ASAP7_75t_L \u_clocks/div_q (.CLK(core_leaf_2), .D(div_qn), .QN(div_qn));
  TIELOx1_ASAP7_75t_L test_tie (.L(test_low));
  ICGx1_ASAP7_75t_L \u_clocks/u_cfg_gate/u_cell (.CLK(core_leaf), .ENA(div_qn), .SE(test_low), .GCLK(div_clk));
  BUFx4_ASAP7_75t_L cfg_buffer_1 (.A(div_clk), .Y(cfg_leaf));
  BUFx4_ASAP7_75t_L cfg_buffer_2 (.A(cfg_leaf), .Y(cfg_leaf_2));

  // Register side: a read reply behind a chain, gated by cfg_close
  DFFHQNx1_ASAP7_75t_L \u_regs/wvalid (.CLK(cfg_leaf_2), .D(s_axi_wvalid), .QN(wvalid_qn));
  DFFHQNx1_ASAP7_75t_L \u_regs/read_reply (.CLK(cfg_leaf_2), .D(wvalid_qn), .QN(reply_qn));
  DFFHQNx1_ASAP7_75t_L \u_regs/spare (.CLK(cfg_leaf_2), .D(wvalid_qn), .QN(spare_qn));
  BUFx2_ASAP7_75t_L reply_delay_0 (.A(reply_qn), .Y(delay[0]));
  BUFx2_ASAP7_75t_L reply_delay_1 (.A(delay[0]), .Y(delay[1]));
  BUFx2_ASAP7_75t_L reply_delay_2 (.A(delay[1]), .Y(delay[2]));
  BUFx2_ASAP7_75t_L reply_delay_3 (.A(delay[2]), .Y(delay[3]));
  BUFx2_ASAP7_75t_L reply_delay_4 (.A(delay[3]), .Y(reply_late));
  DFFHQNx1_ASAP7_75t_L \u_clocks/cfg_close (.CLK(core_leaf_2), .D(in_valid), .QN(close_qn));
  AND2x2_ASAP7_75t_L rvalid_gate (.A(reply_late), .B(close_qn), .Y(s_axi_rvalid));

  // Core side
  DFFHQNx1_ASAP7_75t_L \u_core/held (.CLK(core_leaf_2), .D(in_valid), .QN(held_qn));
  DFFHQNx1_ASAP7_75t_L \u_core/in_flop (.CLK(core_leaf_2), .D(held_qn), .QN(in_qn));
  DFFHQNx1_ASAP7_75t_L \u_core/out_flop (.CLK(core_leaf_2), .D(in_qn), .QN(out_qn));
  BUFx2_ASAP7_75t_L out_buffer (.A(out_qn), .Y(out_valid));
endmodule
