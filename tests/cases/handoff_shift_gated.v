// One scan chain of three flops, the first two behind a clock gate.
module rxv_top (clk_core, clk_pt, clk_reg, scan_en, scan_mode, gate_enable, scan_in, scan_out);
  input clk_core;
  input clk_pt;
  input clk_reg;
  input scan_en;
  input scan_mode;
  input gate_enable;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_gated;
  wire gated_a_q;
  wire gated_b_q;
  wire free_q;

  // CLOCK GATE
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(gate_enable), .SE(scan_en), .GCLK(clk_gated));

  // CHAIN
  SDFHx1_ASAP7_75t_L gated_a (.CLK(clk_gated), .D(gated_b_q), .SE(scan_en), .SI(scan_in[0]), .QN(gated_a_q));
  SDFHx1_ASAP7_75t_L gated_b (.CLK(clk_gated), .D(gated_a_q), .SE(scan_en), .SI(gated_a_q), .QN(gated_b_q));
  SDFHx1_ASAP7_75t_L free (.CLK(clk_core), .D(scan_mode), .SE(scan_en), .SI(gated_b_q), .QN(free_q));
  assign scan_out[0] = free_q;
endmodule
