// Input register and packet tracking per segment.
module rx_ingress (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // RECEIVE STREAM
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [1:0]   rx_seg_start,
  input  logic [1:0]   rx_seg_end,
  input  logic [11:0]  rx_seg_bytes,

  // S0 BEAT
  output logic         s0_valid,
  output logic [511:0] s0_data,
  output logic [1:0]   s0_seg_start,    // zero on an idle cycle
  output logic [1:0]   s0_seg_end,      // zero on an idle cycle
  output logic [11:0]  s0_seg_bytes,

  // S1 TRACKING
  output logic [1:0]   s1_first_seg,
  output logic [1:0]   s1_header_seg,
  output logic [1:0]   s1_packet_end,
  output logic [1:0]   s1_orphan_end,
  output logic [1:0]   s1_truncated,
  output logic [8:0]   s1_end_index     // segments before the end segment
);

  // S0 REGISTER
  logic s0_clk;

  clock_gate u_s0_gate (
    .clk         (clk_core),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data      <= rx_data;
    s0_seg_bytes <= rx_seg_bytes;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s0_valid     <= 1'b0;
      s0_seg_start <= '0;
      s0_seg_end   <= '0;
    end else begin
      s0_valid     <= rx_valid;
      s0_seg_start <= rx_seg_start & {2{rx_valid}};
      s0_seg_end   <= rx_seg_end & {2{rx_valid}};
    end
  end

  // OPEN PACKET
  logic       open_q;
  logic [8:0] count_q;  // segments seen, saturating

  // SEGMENT 0
  logic       member_0;
  logic [8:0] index_0;
  logic       open_0;
  logic [8:0] count_0;

  assign member_0 = s0_seg_start[0] | open_q;
  assign index_0  = s0_seg_start[0] ? 9'd0 : count_q;
  assign open_0   = member_0 & ~s0_seg_end[0];
  assign count_0  = (&index_0) ? index_0 : index_0 + 9'd1;

  // SEGMENT 1
  logic       member_1;
  logic [8:0] index_1;
  logic       open_1;
  logic [8:0] count_1;

  assign member_1 = s0_seg_start[1] | open_0;
  assign index_1  = s0_seg_start[1] ? 9'd0 : count_0;
  assign open_1   = member_1 & ~s0_seg_end[1];
  assign count_1  = (&index_1) ? index_1 : index_1 + 9'd1;

  // CLASSES
  logic [1:0] header_seg;  // second segment of a packet
  logic [1:0] packet_end;
  logic [1:0] orphan_end;
  logic [1:0] truncated;

  assign packet_end    = s0_seg_end & {member_1, member_0};
  assign orphan_end    = s0_seg_end & ~{member_1, member_0};
  assign truncated     = s0_seg_start & {open_0, open_q};
  assign header_seg[0] = s0_valid & open_q & ~s0_seg_start[0] & (count_q == 9'd1);
  assign header_seg[1] = open_0 & ~s0_seg_start[1] & s0_seg_start[0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      open_q <= 1'b0;
    end else if (s0_valid) begin
      open_q <= open_1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s0_valid) begin
      count_q <= count_1;
    end
  end

  // S1 REGISTER
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s1_first_seg  <= '0;
      s1_header_seg <= '0;
      s1_packet_end <= '0;
      s1_orphan_end <= '0;
      s1_truncated  <= '0;
    end else begin
      s1_first_seg  <= s0_seg_start;
      s1_header_seg <= header_seg;
      s1_packet_end <= packet_end;
      s1_orphan_end <= orphan_end;
      s1_truncated  <= truncated;
    end
  end

  // At most one end in a beat can close a packet with a lookup. When both
  // segments end a packet, the one in segment 1 started there and has none.
  always_ff @(posedge clk_core) begin
    s1_end_index <= packet_end[0] ? index_0 : index_1;
  end

endmodule
