// ICRC of each packet, accumulated over segments and beats.
module icrc_check (
  input  logic         clk_core,
  input  logic         rst_core,

  // S0 BEAT
  input  logic         s0_valid,
  input  logic [1:0]   s0_seg_end,
  input  logic [11:0]  s0_seg_bytes,

  // S1 BEAT
  input  logic [511:0] s1_data,
  input  logic [1:0]   s1_first_seg,
  input  logic [1:0]   s1_header_seg,

  // RESULT
  output logic         s5_icrc_ok       // packet ending in the S5 beat
);

  // We run the raw CRC over every packet byte, the ICRC itself included, and
  // zero the lanes past the end. A good packet then leaves a state that
  // depends only on the end byte count, so no variable shift is needed.

  // CRC CONSTANTS
  localparam logic [31:0] POLY = 32'hEDB88320;

  typedef logic [31:0][255:0] segment_matrix_t;
  typedef logic [31:0][31:0]  shift_matrix_t;
  typedef logic [31:0][31:0]  residue_table_t;

  function automatic logic [31:0] advance(logic [31:0] state, int bits);
    for (int step = 0; step < bits; step++) begin
      state = state[0] ? (state >> 1) ^ POLY : state >> 1;
    end
    return state;
  endfunction

  function automatic segment_matrix_t segment_rows();
    logic [31:0] column;
    column = POLY;
    for (int data_bit = 255; data_bit >= 0; data_bit--) begin
      for (int row = 0; row < 32; row++) begin
        segment_rows[row][data_bit] = column[row];
      end
      column = advance(column, 1);
    end
  endfunction

  function automatic shift_matrix_t shift_rows(int bits);
    logic [31:0] column;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      column = advance(32'd1 << state_bit, bits);
      for (int row = 0; row < 32; row++) begin
        shift_rows[row][state_bit] = column[row];
      end
    end
  endfunction

  // Entry b % 32 holds the state that a good packet ending with b bytes in
  // its last segment leaves: the CRC residue, advanced over 32 - b zero bytes.
  function automatic residue_table_t residues();
    for (int end_bytes = 1; end_bytes <= 32; end_bytes++) begin
      residues[end_bytes % 32] = advance(32'hFFFFFFFF, 8 * (36 - end_bytes));
    end
  endfunction

  // Init value and the 8-byte 0xFF prefix, advanced over the first segment.
  function automatic logic [31:0] first_segment_state();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < 64; step++) begin
      state = (state[0] ^ 1'b1) ? (state >> 1) ^ POLY : state >> 1;
    end
    return advance(state, 256);
  endfunction

  localparam segment_matrix_t SEGMENT_ROWS = segment_rows();
  localparam shift_matrix_t   SHIFT_32     = shift_rows(256);
  localparam shift_matrix_t   SHIFT_64     = shift_rows(512);
  localparam residue_table_t  RESIDUE      = residues();
  localparam logic [31:0]     FIRST_STATE  = first_segment_state();

  function automatic logic [31:0] segment_crc(logic [255:0] data);
    for (int row = 0; row < 32; row++) begin
      segment_crc[row] = ^(data & SEGMENT_ROWS[row]);
    end
  endfunction

  function automatic logic [31:0] shift_crc(shift_matrix_t rows, logic [31:0] state);
    for (int row = 0; row < 32; row++) begin
      shift_crc[row] = ^(state & rows[row]);
    end
  endfunction

  // Variant bytes of the first and second segment, as 0xFF lanes
  function automatic logic [255:0] variant_lanes(logic first_seg, logic header_seg);
    variant_lanes = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (first_seg && (lane == 1 || lane == 8 || lane == 10 || lane == 11 || lane == 26 || lane == 27)) begin
        variant_lanes[8*lane +: 8] = 8'hFF;
      end
    end
    if (header_seg) begin
      variant_lanes[7:0] = 8'hFF;
    end
  endfunction

  // S1 LANE MASKS
  logic [1:0][31:0] keep_lanes;
  logic [1:0][31:0] s1_keep_lanes;
  logic             s1_valid;
  logic             s1_end_0;
  logic [4:0]       s1_end_bytes;

  always_comb begin
    for (int seg = 0; seg < 2; seg++) begin
      for (int lane = 0; lane < 32; lane++) begin
        keep_lanes[seg][lane] = ~s0_seg_end[seg] | (6'(lane) < s0_seg_bytes[6*seg +: 6]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_keep_lanes <= keep_lanes;
    s1_end_0      <= s0_seg_end[0];
    s1_end_bytes  <= s0_seg_end[0] ? s0_seg_bytes[4:0] : s0_seg_bytes[10:6];
  end

  // MASKING AND SEGMENT CRC
  logic [1:0][255:0] masked;
  logic [1:0][31:0]  segment_term;

  always_comb begin
    for (int seg = 0; seg < 2; seg++) begin
      for (int lane = 0; lane < 32; lane++) begin
        masked[seg][8*lane +: 8] = s1_data[256*seg + 8*lane +: 8] & {8{s1_keep_lanes[seg][lane]}};
      end
      masked[seg]       = masked[seg] | variant_lanes(s1_first_seg[seg], s1_header_seg[seg]);
      segment_term[seg] = segment_crc(masked[seg]) ^ (FIRST_STATE & {32{s1_first_seg[seg]}});
    end
  end

  // S2 REGISTER
  logic [1:0][31:0] s2_term;
  logic             s2_valid;
  logic [1:0]       s2_first_seg;
  logic             s2_end_0;
  logic [4:0]       s2_end_bytes;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_term      <= segment_term;
    s2_first_seg <= s1_first_seg;
    s2_end_0     <= s1_end_0;
    s2_end_bytes <= s1_end_bytes;
  end

  // SEGMENT COMBINE AND ACCUMULATE
  logic [31:0] accumulator_q;
  logic [31:0] carried;
  logic [31:0] next_state;
  logic [31:0] final_state;

  assign carried     = accumulator_q & {32{~s2_first_seg[0]}};
  assign next_state  = s2_first_seg[1] ? s2_term[1]
                                       : shift_crc(SHIFT_64, carried) ^ shift_crc(SHIFT_32, s2_term[0]) ^ s2_term[1];
  assign final_state = s2_end_0 ? shift_crc(SHIFT_32, carried) ^ s2_term[0] : next_state;

  always_ff @(posedge clk_core) begin
    if (s2_valid) begin
      accumulator_q <= next_state;
    end
  end

  // S3 REGISTER
  logic [31:0] s3_state;
  logic [4:0]  s3_end_bytes;

  always_ff @(posedge clk_core) begin
    s3_state     <= final_state;
    s3_end_bytes <= s2_end_bytes;
  end

  // RESIDUE COMPARE
  logic s4_icrc_ok;

  always_ff @(posedge clk_core) begin
    s4_icrc_ok <= (s3_state == RESIDUE[s3_end_bytes]);
    s5_icrc_ok <= s4_icrc_ok;
  end

endmodule
