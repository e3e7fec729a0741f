module macro_access_probe (
  input logic read_clk,
  input logic read,
  input logic write_clk,
  input logic write
);
  import rxv_ref_pkg::*;

  int slot = -1;

  initial
    slot = macro_probes::attach($sformatf("%m"));

  always @(posedge read_clk)
    macro_probes::sample(slot, read, 1'b0);

  always @(posedge write_clk)
    macro_probes::sample(slot, 1'b0, write);
endmodule

// A single-port write cycle also reads the old word, but counts as a write only.
bind fakeram_256x64 macro_access_probe u_access_probe (
  .read_clk  (clk),
  .read      (ce_in & ~we_in),
  .write_clk (clk),
  .write     (ce_in & we_in)
);

bind fakeregfile_128x64 macro_access_probe u_access_probe (
  .read_clk  (rclk),
  .read      (ren_in),
  .write_clk (wclk),
  .write     (wen_in)
);
