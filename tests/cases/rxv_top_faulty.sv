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

  // BLOCK UNDER TEST
  logic         real_tx_valid;
  logic [511:0] real_tx_data;
  logic [1:0]   real_tx_seg_start;
  logic [1:0]   real_tx_seg_end;
  logic [11:0]  real_tx_seg_bytes;
  logic [7:0]   real_tx_seg_verdict;
  logic         real_desc_valid;
  logic [95:0]  real_desc_data;
  logic         real_ctx_ready;
  logic         real_reg_ack;
  logic [31:0]  real_reg_rdata;
  logic [575:0] real_pt_out;

  rxv_top_real #(
    .DESC_DEPTH  (DESC_DEPTH),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_real (
    .tx_valid       (real_tx_valid),
    .tx_data        (real_tx_data),
    .tx_seg_start   (real_tx_seg_start),
    .tx_seg_end     (real_tx_seg_end),
    .tx_seg_bytes   (real_tx_seg_bytes),
    .tx_seg_verdict (real_tx_seg_verdict),
    .desc_valid     (real_desc_valid),
    .desc_data      (real_desc_data),
    .ctx_ready      (real_ctx_ready),
    .reg_ack        (real_reg_ack),
    .reg_rdata      (real_reg_rdata),
    .pt_out         (real_pt_out),
    .*
  );

  // FAULT SELECTION
  int fault = 0;
  initial
    void'($value$plusargs("fault=%d", fault));

  // EVENT COUNTS THAT PLACE EACH FAULT
  int core_cycles = 0;
  int end_segments = 0;
  int desc_cycles = 0;
  int acks = 0;
  int pt_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (real_tx_valid && real_tx_seg_end[0])
      end_segments++;
    if (real_desc_valid)
      desc_cycles++;
  end

  always @(posedge clk_reg)
    if (real_reg_ack)
      acks++;

  always @(posedge clk_pt)
    pt_cycles++;

  // ONE-CYCLE DELAY OF THE STREAM
  logic         late_tx_valid;
  logic [511:0] late_tx_data;
  logic [1:0]   late_tx_seg_start;
  logic [1:0]   late_tx_seg_end;
  logic [11:0]  late_tx_seg_bytes;
  logic [7:0]   late_tx_seg_verdict;

  always @(posedge clk_core) begin
    late_tx_valid <= real_tx_valid;
    late_tx_data <= real_tx_data;
    late_tx_seg_start <= real_tx_seg_start;
    late_tx_seg_end <= real_tx_seg_end;
    late_tx_seg_bytes <= real_tx_seg_bytes;
    late_tx_seg_verdict <= real_tx_seg_verdict;
  end

  // FAULTY OUTPUTS
  always_comb begin
    tx_valid = real_tx_valid;
    tx_data = real_tx_data;
    tx_seg_start = real_tx_seg_start;
    tx_seg_end = real_tx_seg_end;
    tx_seg_bytes = real_tx_seg_bytes;
    tx_seg_verdict = real_tx_seg_verdict;
    desc_valid = real_desc_valid;
    desc_data = real_desc_data;
    ctx_ready = real_ctx_ready;
    reg_ack = real_reg_ack;
    reg_rdata = real_reg_rdata;
    pt_out = real_pt_out;
    case (fault)
      1: begin
        tx_valid = late_tx_valid;
        tx_data = late_tx_data;
        tx_seg_start = late_tx_seg_start;
        tx_seg_end = late_tx_seg_end;
        tx_seg_bytes = late_tx_seg_bytes;
        tx_seg_verdict = late_tx_seg_verdict;
      end
      2: if (real_tx_valid && real_tx_seg_end[0] && end_segments == 200)
        tx_seg_verdict[0] = ~real_tx_seg_verdict[0];
      3: if (real_desc_valid && desc_cycles == 300)
        desc_data[45] = ~real_desc_data[45];
      4: if (core_cycles > 2000)
        ctx_ready = 1'b1;
      5: if (real_reg_ack && acks == 20)
        reg_rdata[0] = ~real_reg_rdata[0];
      6: if (pt_cycles == 3000)
        pt_out[300] = ~real_pt_out[300];
      7: if (!real_tx_valid)
        tx_data = '0;
      8: if (real_desc_valid && desc_cycles == 400)
        desc_valid = 1'b0;
      9: if (real_tx_valid && real_tx_seg_end[0] && end_segments == 500)
        tx_seg_bytes[5:0] = real_tx_seg_bytes[5:0] + 6'd1;
      10: if (core_cycles > 3000 && !real_tx_valid)
        tx_seg_start = 2'b01;
      default: ;
    endcase
  end

endmodule
