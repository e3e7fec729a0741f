// Stitched netlist with three faulty chains beside one good one.
module rxv_top (clk_core, clk_pt, clk_reg, rst_core_n, rst_pt_n, rst_reg_n,
                rx_valid, tx_valid, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_pt;
  input clk_reg;
  input rst_core_n;
  input rst_pt_n;
  input rst_reg_n;
  input rx_valid;
  output tx_valid;
  input scan_en;
  input scan_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clk_core_tree;
  wire clk_core_gated;
  wire clk_pt_tree;
  wire scan_enable;
  wire gate_enable;
  wire tie_low;
  wire a_q0, a_q1, a_q2, a_d0, a_d1, a_d2;
  wire b_q0, b_q1, b_q2, b_d0, b_d1, b_d2;
  wire c_q0, c_q1, c_q2, c_d0, c_d1, c_d2;
  wire d_q0, d_q1, d_q2, d_d0, d_d1, d_d2;
  wire a_hold;
  wire a_invert;

  // CLOCKS AND ENABLES
  BUFx4_ASAP7_75t_L clock_buffer_0 (.A(clk_core), .Y(clk_core_tree));
  ICGx1_ASAP7_75t_L clock_gate_0 (.CLK(clk_core_tree), .ENA(gate_enable), .SE(scan_enable), .GCLK(clk_core_gated));
  BUFx4_ASAP7_75t_L clock_buffer_1 (.A(clk_pt), .Y(clk_pt_tree));
  BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(scan_enable));
  AND2x2_ASAP7_75t_L gate_enable_and (.A(rx_valid), .B(rst_core_n), .Y(gate_enable));
  TIELOx1_ASAP7_75t_L tie_low_cell (.L(tie_low));

  // CHAIN 0, GOOD
  NAND2xp5_ASAP7_75t_L a_logic_0 (.A(rx_valid), .B(rst_core_n), .Y(a_d0));
  SDFHx1_ASAP7_75t_L a_flop_0 (.CLK(clk_core_tree), .D(a_d0), .SE(scan_enable), .SI(scan_in[0]), .QN(a_q0));
  NAND2xp5_ASAP7_75t_L a_logic_1 (.A(a_q0), .B(rst_core_n), .Y(a_d1));
  HB1xp67_ASAP7_75t_L a_hold_buffer (.A(a_q0), .Y(a_hold));
  INVx1_ASAP7_75t_SL a_inverter (.A(a_hold), .Y(a_invert));
  SDFHx1_ASAP7_75t_L a_flop_1 (.CLK(clk_core_gated), .D(a_d1), .SE(scan_enable), .SI(a_invert), .QN(a_q1));
  NAND2xp5_ASAP7_75t_L a_logic_2 (.A(a_q1), .B(rst_core_n), .Y(a_d2));
  SDFHx1_ASAP7_75t_L a_flop_2 (.CLK(clk_core_tree), .D(a_d2), .SE(scan_enable), .SI(a_q1), .QN(a_q2));
  BUFx2_ASAP7_75t_L a_out (.A(a_q2), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L tx_valid_driver (.A(a_q2), .Y(tx_valid));

  // CHAIN 1, BROKEN
  // The scan input of b_flop_1 is taken from its functional data net, so the
  // chain ends after b_flop_0 and the last two flops lie on no chain.
  NAND2xp5_ASAP7_75t_L b_logic_0 (.A(rx_valid), .B(rst_core_n), .Y(b_d0));
  SDFHx1_ASAP7_75t_L b_flop_0 (.CLK(clk_core_tree), .D(b_d0), .SE(scan_enable), .SI(scan_in[1]), .QN(b_q0));
  NAND2xp5_ASAP7_75t_L b_logic_1 (.A(b_q0), .B(rst_core_n), .Y(b_d1));
  SDFHx1_ASAP7_75t_L b_flop_1 (.CLK(clk_core_tree), .D(b_d1), .SE(scan_enable), .SI(b_d1), .QN(b_q1));
  NAND2xp5_ASAP7_75t_L b_logic_2 (.A(b_q1), .B(rst_core_n), .Y(b_d2));
  SDFHx1_ASAP7_75t_L b_flop_2 (.CLK(clk_core_tree), .D(b_d2), .SE(scan_enable), .SI(b_q1), .QN(b_q2));
  BUFx2_ASAP7_75t_L b_out (.A(b_q2), .Y(scan_out[1]));

  // CHAIN 2, SCAN ENABLE TIED LOW
  // The structure is whole, so only the shift finds this one.
  NAND2xp5_ASAP7_75t_L c_logic_0 (.A(rx_valid), .B(rst_pt_n), .Y(c_d0));
  SDFHx1_ASAP7_75t_L c_flop_0 (.CLK(clk_pt_tree), .D(c_d0), .SE(scan_enable), .SI(scan_in[2]), .QN(c_q0));
  NAND2xp5_ASAP7_75t_L c_logic_1 (.A(c_q0), .B(rst_pt_n), .Y(c_d1));
  SDFHx1_ASAP7_75t_L c_flop_1 (.CLK(clk_pt_tree), .D(c_d1), .SE(tie_low), .SI(c_q0), .QN(c_q1));
  NAND2xp5_ASAP7_75t_L c_logic_2 (.A(c_q1), .B(rst_pt_n), .Y(c_d2));
  SDFHx1_ASAP7_75t_L c_flop_2 (.CLK(clk_pt_tree), .D(c_d2), .SE(scan_enable), .SI(c_q1), .QN(c_q2));
  BUFx2_ASAP7_75t_L c_out (.A(c_q2), .Y(scan_out[2]));

  // CHAIN 3, TWO CLOCKS
  NAND2xp5_ASAP7_75t_L d_logic_0 (.A(rx_valid), .B(rst_reg_n), .Y(d_d0));
  SDFHx1_ASAP7_75t_L d_flop_0 (.CLK(clk_reg), .D(d_d0), .SE(scan_enable), .SI(scan_in[3]), .QN(d_q0));
  NAND2xp5_ASAP7_75t_L d_logic_1 (.A(d_q0), .B(rst_reg_n), .Y(d_d1));
  SDFHx1_ASAP7_75t_L d_flop_1 (.CLK(clk_reg), .D(d_d1), .SE(scan_enable), .SI(d_q0), .QN(d_q1));
  NAND2xp5_ASAP7_75t_L d_logic_2 (.A(d_q1), .B(rst_core_n), .Y(d_d2));
  SDFHx1_ASAP7_75t_L d_flop_2 (.CLK(clk_core_tree), .D(d_d2), .SE(scan_enable), .SI(d_q1), .QN(d_q2));
  BUFx2_ASAP7_75t_L d_out (.A(d_q2), .Y(scan_out[3]));
endmodule
