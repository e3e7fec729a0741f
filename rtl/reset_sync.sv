// Two-flop synchronizer that releases an asynchronous active-low reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic meta_q;  // 1 once the reset input is released
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // Both flops sit on a scan chain, so scan_mode must hold the reset
  // inactive without waiting for an edge.
  assign rst_out = ~sync_q & ~scan_mode;

endmodule
