// Case of scripts/check_register_bdd.py, written for its self-test: a final netlist equal to
// register_bdd_synth.v, with the XOR tree of crc_q balanced the other way round and the AND of
// masked_q as a NAND with an XNOR.
module rxv_top (clk, a, b, c, d, e, q0, q1);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input e;
  output q0;
  output q1;
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  wire m5;
  XOR2xp5_ASAP7_75t_L f1 (.A(c), .B(d), .Y(m1));
  XOR2xp5_ASAP7_75t_L f2 (.A(b), .B(a), .Y(m2));
  XOR2xp5_ASAP7_75t_L f3 (.A(m2), .B(m1), .Y(m3));
  DFFHQNx1_ASAP7_75t_L \crc_q$_DFF_P_  (.CLK(clk), .D(m3), .QN(q0));
  NAND2xp5_ASAP7_75t_L f4 (.A(e), .B(a), .Y(m4));
  XNOR2xp5_ASAP7_75t_L f5 (.A(m4), .B(d), .Y(m5));
  DFFHQNx1_ASAP7_75t_L \masked_q$_DFF_P_  (.CLK(clk), .D(m5), .QN(q1));
endmodule
