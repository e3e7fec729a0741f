// Header field capture, format rules, lookup and close of each packet.
module seg_aligner
  import rxv_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // S1 BEAT AND TRACKING
  input  logic [511:0] s1_data,
  input  logic [11:0]  s1_seg_bytes,
  input  logic [1:0]   s1_first_seg,
  input  logic [1:0]   s1_header_seg,
  input  logic [1:0]   s1_packet_end,
  input  logic [1:0]   s1_truncated,
  input  logic [8:0]   s1_end_index,

  // ICRC RESULT
  input  logic         s5_icrc_ok,

  // LOOKUP AND CLOSE
  output logic         lookup_valid,
  output header_t      lookup_hdr,      // RETH fields meaningful only with has_reth
  output logic         close_truncate_s5,
  output logic         close_valid_s5,
  output logic         close_ok_s6,

  // VERDICT SELECT AT S6
  output logic [1:0]   s6_lookup_end,   // end segment of a packet with a lookup
  output logic         s6_icrc_error    // that packet failed only its ICRC
);

  // FIRST SEGMENT FIELDS
  typedef struct packed {
    logic        fixed_ok;    // version, fragment, protocol and UDP port
    logic [15:0] total_len;
    logic [7:0]  opcode;
    logic [7:0]  bth_flags;   // SE, M, PadCnt, TVer
  } first_fields_t;

  function automatic first_fields_t first_fields(logic [255:0] segment);
    logic [7:0] version_ihl;
    logic [13:0] fragment;
    logic [7:0] protocol;
    logic [15:0] udp_port;

    version_ihl = segment[8*0 +: 8];
    fragment    = {segment[8*6 +: 6], segment[8*7 +: 8]};
    protocol    = segment[8*9 +: 8];
    udp_port    = {segment[8*22 +: 8], segment[8*23 +: 8]};

    first_fields.fixed_ok  = (version_ihl == 8'h45)
                           & (fragment == 14'd0)
                           & (protocol == 8'd17)
                           & (udp_port == 16'd4791);
    first_fields.total_len = {segment[8*2 +: 8], segment[8*3 +: 8]};
    first_fields.opcode    = segment[8*28 +: 8];
    first_fields.bth_flags = segment[8*29 +: 8];
  endfunction

  // PENDING FIRST SEGMENT
  // A packet that starts in segment 1 completes its header on the next beat.
  first_fields_t pending_q;

  always_ff @(posedge clk_core) begin
    if (s1_first_seg[1]) begin
      pending_q <= first_fields(s1_data[511:256]);
    end
  end

  // FIELD SELECT
  first_fields_t first;
  logic [191:0]  second;   // lanes 0 to 23 of the second segment

  assign first  = s1_header_seg[1] ? first_fields(s1_data[255:0]) : pending_q;
  assign second = s1_header_seg[1] ? s1_data[256 +: 192] : s1_data[0 +: 192];

  // FORMAT RULES
  logic [7:0]  opcode;
  logic        has_reth;
  logic        has_imm;
  logic [1:0]  pad_count;
  logic [6:0]  min_length;   // header, pad and ICRC
  logic [16:0] payload_diff;
  logic        rules_ok;

  assign opcode    = first.opcode;
  assign pad_count = first.bth_flags[5:4];
  assign has_reth  = (opcode == OP_WRITE_FIRST)
                   | (opcode == OP_WRITE_ONLY)
                   | (opcode == OP_WRITE_ONLY_IMM)
                   | (opcode == OP_READ_REQUEST);
  assign has_imm   = (opcode == OP_SEND_LAST_IMM)
                   | (opcode == OP_SEND_ONLY_IMM)
                   | (opcode == OP_WRITE_LAST_IMM)
                   | (opcode == OP_WRITE_ONLY_IMM);

  assign min_length   = 7'd44 + {2'd0, has_reth, 4'd0} + {4'd0, has_imm, 2'd0} + {5'd0, pad_count};
  assign payload_diff = {1'b0, first.total_len} - {10'd0, min_length};

  assign rules_ok = first.fixed_ok
                  & (opcode <= OP_READ_REQUEST)
                  & (first.bth_flags[3:0] == 4'd0)
                  & (first.total_len <= 16'd8192)
                  & ~payload_diff[16];

  // HEADER RECORD
  header_t     record;
  logic        header_beat;
  logic        record_clk;
  logic [12:0] header_last_offset;  // total length less one

  assign header_beat = |s1_header_seg;

  always_comb begin
    record              = '0;
    record.dest_qp      = {<<8{second[8*1 +: 24]}};
    record.psn          = {<<8{second[8*5 +: 24]}};
    record.opcode       = opcode;
    record.solicited    = first.bth_flags[7];
    record.ack_req      = second[8*4 + 7];
    record.pad_count    = pad_count;
    record.has_reth     = has_reth;
    record.has_imm      = has_imm;
    record.reth_va      = {<<8{second[8*8 +: 64]}};
    record.reth_rkey    = {<<8{second[8*16 +: 32]}};
    record.reth_dma_len = {<<8{second[8*20 +: 32]}};
    record.ip_total_len = first.total_len;
    record.payload_len  = payload_diff[12:0];
  end

  clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    lookup_hdr         <= record;
    header_last_offset <= first.total_len[12:0] - 13'd1;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header_beat & rules_ok;
    end
  end

  // S2 REGISTER
  logic [1:0]  s2_first_seg;
  logic [1:0]  s2_header_seg;
  logic [1:0]  s2_packet_end;
  logic [1:0]  s2_truncated;
  logic [13:0] s2_end_offset;  // offset of the last packet byte
  logic        s2_bytes_ok;
  logic [5:0]  end_bytes;

  assign end_bytes = s1_seg_bytes[0 +: 6] & {6{s1_packet_end[0]}}
                   | s1_seg_bytes[6 +: 6] & {6{~s1_packet_end[0]}};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s2_first_seg  <= '0;
      s2_header_seg <= '0;
      s2_packet_end <= '0;
      s2_truncated  <= '0;
    end else begin
      s2_first_seg  <= s1_first_seg;
      s2_header_seg <= s1_header_seg;
      s2_packet_end <= s1_packet_end;
      s2_truncated  <= s1_truncated;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_end_offset <= {s1_end_index, end_bytes[4:0] - 5'd1};
    s2_bytes_ok   <= (end_bytes != 6'd0) & (end_bytes <= 6'd32);
  end

  // RECORD OF THE OPEN PACKET
  logic        open_lookup_q;
  logic [12:0] open_last_offset_q;

  // SEGMENT 0
  logic lookup_0;
  logic truncate_0;
  logic end_lookup_0;
  logic after_0;

  assign lookup_0     = s2_header_seg[0] ? lookup_valid : open_lookup_q & ~s2_first_seg[0];
  assign truncate_0   = s2_truncated[0] & open_lookup_q;
  assign end_lookup_0 = s2_packet_end[0] & lookup_0;
  assign after_0      = lookup_0 & ~s2_packet_end[0];

  // SEGMENT 1
  logic lookup_1;
  logic truncate_1;
  logic end_lookup_1;

  assign lookup_1     = s2_header_seg[1] ? lookup_valid : after_0 & ~s2_first_seg[1];
  assign truncate_1   = s2_truncated[1] & after_0;
  assign end_lookup_1 = s2_packet_end[1] & lookup_1;

  // LENGTH AGAINST IPV4 TOTAL LENGTH
  logic [12:0] packet_last_offset;
  logic        length_ok;

  assign packet_last_offset = (|s2_header_seg) ? header_last_offset : open_last_offset_q;
  assign length_ok          = s2_bytes_ok & (s2_end_offset == {1'b0, packet_last_offset});

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      open_lookup_q <= 1'b0;
    end else begin
      open_lookup_q <= lookup_1 & ~s2_packet_end[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (|s2_header_seg) begin
      open_last_offset_q <= header_last_offset;
    end
  end

  // CLOSE PIPELINE S3 TO S5
  logic [1:0] lookup_end_q [3:5];
  logic       truncate_q [3:5];
  logic       length_ok_q [3:5];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lookup_end_q <= '{default: '0};
      truncate_q   <= '{default: '0};
    end else begin
      lookup_end_q[3] <= {end_lookup_1, end_lookup_0};
      truncate_q[3]   <= truncate_0 | truncate_1;
      lookup_end_q[4] <= lookup_end_q[3];
      truncate_q[4]   <= truncate_q[3];
      lookup_end_q[5] <= lookup_end_q[4];
      truncate_q[5]   <= truncate_q[4];
    end
  end

  always_ff @(posedge clk_core) begin
    length_ok_q[3] <= length_ok;
    length_ok_q[4] <= length_ok_q[3];
    length_ok_q[5] <= length_ok_q[4];
  end

  assign close_truncate_s5 = truncate_q[5];
  assign close_valid_s5    = |lookup_end_q[5];

  // S6 REGISTER
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      close_ok_s6   <= 1'b0;
      s6_lookup_end <= '0;
      s6_icrc_error <= 1'b0;
    end else begin
      close_ok_s6   <= close_valid_s5 & length_ok_q[5] & s5_icrc_ok;
      s6_lookup_end <= lookup_end_q[5];
      s6_icrc_error <= close_valid_s5 & length_ok_q[5] & ~s5_icrc_ok;
    end
  end

endmodule
