// RoCEv2 reliable-connection receive validator, one NIC port.
module rxv_top #(
  parameter int DESC_DEPTH  = 8,
  parameter int SCAN_CHAINS = 28
) (
  // CLOCKS AND RESETS
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_pt,
  input  logic                      rst_pt_n,
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,

  // RECEIVE STREAM
  input  logic                      rx_valid,
  input  logic [511:0]              rx_data,
  input  logic [1:0]                rx_seg_start,
  input  logic [1:0]                rx_seg_end,
  input  logic [11:0]               rx_seg_bytes,

  // VALIDATED STREAM
  output logic                      tx_valid,
  output logic [511:0]              tx_data,
  output logic [1:0]                tx_seg_start,
  output logic [1:0]                tx_seg_end,
  output logic [11:0]               tx_seg_bytes,
  output logic [7:0]                tx_seg_verdict,

  // DESCRIPTOR QUEUE
  output logic                      desc_valid,
  output logic [95:0]               desc_data,
  input  logic                      desc_ready,

  // CONTEXT LOAD
  input  logic                      ctx_valid,
  input  logic [8:0]                ctx_index,
  input  logic [191:0]              ctx_data,
  output logic                      ctx_ready,

  // REGISTER PORT
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // PASS-THROUGH BUS
  input  logic [575:0]              pt_in,
  output logic [575:0]              pt_out,

  // TEST
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
