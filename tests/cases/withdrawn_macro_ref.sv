// Deliberate reference to the withdrawn 256x128 macro, which synthesis must refuse.
module withdrawn_macro_ref (
  input  logic         clk,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         we,
  output logic [127:0] rdata
);

  fakeram_256x128 u_static (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
