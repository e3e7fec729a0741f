// Case of scripts/check_register_bdd.py, written for its self-test: the synthesized side. Register
// crc_q takes the XOR of four inputs as a chain, and masked_q an AND under an XOR.
module rxv_top (clk, a, b, c, d, e, q0, q1);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input e;
  output q0;
  output q1;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  XOR2xp5_ASAP7_75t_L s1 (.A(a), .B(b), .Y(n1));
  XOR2xp5_ASAP7_75t_L s2 (.A(n1), .B(c), .Y(n2));
  XOR2xp5_ASAP7_75t_L s3 (.A(n2), .B(d), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \crc_q$_DFF_P_  (.CLK(clk), .D(n3), .QN(q0));
  AND2x2_ASAP7_75t_L s4 (.A(a), .B(e), .Y(n4));
  XOR2xp5_ASAP7_75t_L s5 (.A(n4), .B(d), .Y(n5));
  DFFHQNx1_ASAP7_75t_L \masked_q$_DFF_P_  (.CLK(clk), .D(n5), .QN(q1));
endmodule
