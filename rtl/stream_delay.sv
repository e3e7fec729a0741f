// Beat pipeline from S1 to the output register, with the verdict join.
module stream_delay
  import rxv_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // S0 BEAT
  input  logic         s0_valid,
  input  logic [511:0] s0_data,
  input  logic [1:0]   s0_seg_start,
  input  logic [1:0]   s0_seg_end,
  input  logic [11:0]  s0_seg_bytes,

  // S1 EVENTS AND DATA
  input  logic [1:0]   s1_packet_end,
  input  logic [1:0]   s1_orphan_end,
  input  logic [1:0]   s1_truncated,
  output logic [511:0] s1_data,
  output logic [11:0]  s1_seg_bytes,

  // VERDICT JOIN AT S6
  input  logic         close_ok_s6,
  input  logic [3:0]   verdict_s6,
  input  logic [1:0]   s6_lookup_end,
  input  logic         s6_icrc_error,

  // VALIDATED STREAM
  output logic         tx_valid,
  output logic [511:0] tx_data,
  output logic [1:0]   tx_seg_start,
  output logic [1:0]   tx_seg_end,
  output logic [11:0]  tx_seg_bytes,
  output logic [7:0]   tx_seg_verdict,

  // EVENTS AT S7
  output logic [1:0]   evt_packet_end,
  output logic [1:0]   evt_orphan_end,
  output logic [1:0]   evt_truncated
);

  // STAGE REGISTERS
  logic         valid_q      [1:7];
  logic [511:0] data_q       [1:7];
  logic [1:0]   start_q      [1:7];
  logic [1:0]   end_q        [1:7];
  logic [11:0]  bytes_q      [1:7];
  logic [1:0]   packet_end_q [2:7];
  logic [1:0]   orphan_end_q [2:7];
  logic [1:0]   truncated_q  [2:7];

  // Input of each stage
  logic         valid_d [1:7];
  logic [511:0] data_d  [1:7];
  logic [1:0]   start_d [1:7];
  logic [1:0]   end_d   [1:7];
  logic [11:0]  bytes_d [1:7];

  always_comb begin
    valid_d[1] = s0_valid;
    data_d[1]  = s0_data;
    start_d[1] = s0_seg_start;
    end_d[1]   = s0_seg_end;
    bytes_d[1] = s0_seg_bytes;
    for (int stage = 2; stage <= 7; stage++) begin
      valid_d[stage] = valid_q[stage-1];
      data_d[stage]  = data_q[stage-1];
      start_d[stage] = start_q[stage-1];
      end_d[stage]   = end_q[stage-1];
      bytes_d[stage] = bytes_q[stage-1];
    end
  end

  // DATA, GATED BY THE BEAT VALID
  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage
    logic stage_clk;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (valid_d[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [511:0] data_reg;
    logic [11:0]  bytes_reg;

    always_ff @(posedge stage_clk) begin
      data_reg  <= data_d[stage];
      bytes_reg <= bytes_d[stage];
    end

    assign data_q[stage]  = data_reg;
    assign bytes_q[stage] = bytes_reg;
  end

  // CONTROL
  // Start and end flags are zero on idle cycles from S0 on.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_q <= '{default: '0};
      start_q <= '{default: '0};
      end_q   <= '{default: '0};
    end else begin
      valid_q <= valid_d;
      start_q <= start_d;
      end_q   <= end_d;
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      packet_end_q <= '{default: '0};
      orphan_end_q <= '{default: '0};
      truncated_q  <= '{default: '0};
    end else begin
      packet_end_q[2] <= s1_packet_end;
      orphan_end_q[2] <= s1_orphan_end;
      truncated_q[2]  <= s1_truncated;
      for (int stage = 3; stage <= 7; stage++) begin
        packet_end_q[stage] <= packet_end_q[stage-1];
        orphan_end_q[stage] <= orphan_end_q[stage-1];
        truncated_q[stage]  <= truncated_q[stage-1];
      end
    end
  end

  // VERDICT JOIN
  logic [1:0][3:0] verdict_d;

  always_comb begin
    for (int seg = 0; seg < 2; seg++) begin
      if (!end_q[6][seg]) begin
        verdict_d[seg] = 4'd0;
      end else if (s6_lookup_end[seg] && close_ok_s6) begin
        verdict_d[seg] = verdict_s6;
      end else if (s6_lookup_end[seg] && s6_icrc_error) begin
        verdict_d[seg] = VERDICT_ICRC;
      end else begin
        verdict_d[seg] = VERDICT_MALFORMED;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tx_seg_verdict <= '0;
    end else begin
      tx_seg_verdict <= verdict_d;
    end
  end

  // OUTPUTS
  assign s1_data        = data_q[1];
  assign s1_seg_bytes   = bytes_q[1];
  assign tx_valid       = valid_q[7];
  assign tx_data        = data_q[7];
  assign tx_seg_start   = start_q[7];
  assign tx_seg_end     = end_q[7];
  assign tx_seg_bytes   = bytes_q[7];
  assign evt_packet_end = packet_end_q[7];
  assign evt_orphan_end = orphan_end_q[7];
  assign evt_truncated  = truncated_q[7];

endmodule
