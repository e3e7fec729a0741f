// Two register stages of the host fabric bus on clk_pt.
module pt_pipe
  import rxv_pkg::*;
(
  input  logic               clk_pt,
  input  logic               rst_pt,
  input  logic [PT_BITS-1:0] pt_in,
  output logic [PT_BITS-1:0] pt_out
);

  logic [PT_BITS-1:0] stage1_q;  // south band
  logic [PT_BITS-1:0] stage2_q;  // north band

  // Both stages clear on reset because pt_out must read zero after a
  // pass-through reset, although the bus carries no valid bit.
  always_ff @(posedge clk_pt) begin
    if (rst_pt) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= pt_in;
      stage2_q <= stage1_q;
    end
  end

  assign pt_out = stage2_q;

endmodule
