// Receive checks, forwarding merge, commit and descriptor build for one record a packet.
module rc_check
  import rxv_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  // LOOKUP AT S2
  input  logic             lookup_valid,
  input  header_t          lookup_hdr,

  // CONTEXT AT S4
  input  static_ctx_t      read_static,
  input  hot_state_t       read_hot,
  input  logic             read_qp_valid,

  // FORWARDING TABLE, AGES 2 TO 4
  input  logic [2:0]       forward_valid,
  input  logic [2:0][8:0]  forward_qp,
  input  hot_state_t [2:0] forward_state,

  // CONTEXT LOAD
  input  logic             load_held,
  input  logic [8:0]       load_qp,

  // RECORD CLOSE
  input  logic             close_truncate_s5,
  input  logic             close_valid_s5,
  input  logic             close_ok_s6,
  output logic [3:0]       verdict_s6,

  // HOT WRITE-BACK AT S7
  output logic             writeback_valid,
  output logic [8:0]       writeback_qp,
  output hot_state_t       writeback_state,

  // DESCRIPTOR PUSH
  input  logic             desc_full,
  output logic             desc_push,
  output descriptor_t      desc_push_data
);

  // RECORD LAYOUTS
  typedef struct packed {
    logic [8:0]  qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic        solicited;
    logic        ack_req;
    logic        has_imm;
    logic [12:0] payload_len;
    logic        qp_out_of_range;   // dest_qp bits 23:9 not zero
    logic        is_read;
    logic        write_with_reth;
    logic        order_idle;        // in order while idle
    logic        order_send;        // in order while a SEND is in progress
    logic        order_write;       // in order while a WRITE is in progress
    logic [1:0]  seq_next;
    logic        msn_step;
    logic        payload_exact;     // First and Middle carry exactly the MTU
    logic        payload_limited;   // Last and Only carry at most the MTU
    logic        request_bad;       // request rules that need no context
    logic        access_checked;
    logic        va_high;
    logic [47:0] va;
    logic [31:0] rkey;
    logic [48:0] va_end;
    logic [31:0] dma_len;
    logic [4:0]  dma_round;         // bits below the MTU set, for shifts 8 to 12
    logic        dma_zero;
  } s4_record_t;

  typedef struct packed {
    logic [8:0]  qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic        solicited;
    logic        ack_req;
    logic        has_imm;
    logic [12:0] payload_len;
    logic [2:0]  mtu_code;
    logic        invalid_qp;
    logic        invalid_request;
    logic        access_early;      // every access rule but the end bound
    logic        access_checked;
    logic [48:0] va_end;
    logic [48:0] region_end;
    logic [23:0] increment;
    logic        order_idle;
    logic        order_send;
    logic        order_write;
    logic [1:0]  seq_next;
    logic        msn_step;
    hot_state_t  hot;
    logic        psn_new;
    logic        psn_gap;
  } s5_record_t;

  typedef struct packed {
    logic [8:0]  qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic        solicited;
    logic        ack_req;
    logic        has_imm;
    logic [12:0] payload_len;
    logic [2:0]  mtu_code;
    logic        invalid_qp;
    logic        invalid_request;
    logic        access_fail;
    logic [23:0] next_psn;          // expected PSN after a pass
    logic        order_idle;
    logic        order_send;
    logic        order_write;
    logic [1:0]  seq_next;
    logic        msn_step;
    hot_state_t  hot;
    logic        psn_new;
    logic        psn_gap;
    logic        stale;
  } open_record_t;

  // PSN CLASS
  function automatic logic [1:0] psn_class(logic [23:0] psn, logic [23:0] expected);
    logic [23:0] distance;
    distance     = psn - expected;
    psn_class[1] = distance == '0;
    psn_class[0] = (distance != '0) & ~distance[23];
  endfunction

  function automatic logic load_hit(logic held, logic [8:0] held_qp, logic [8:0] qp);
    load_hit = held & (held_qp == qp);
  endfunction

  // S3 HEADER
  logic    valid_s3;
  logic    stale_s3;
  header_t header_s3;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= lookup_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stale_s3  <= load_hit(load_held, load_qp, lookup_hdr.dest_qp[8:0]);
    header_s3 <= lookup_hdr;
  end

  // S3 DECODE
  logic [7:0]  opcode_s3;
  logic [31:0] dma_s3;
  logic [12:0] payload_s3;
  s4_record_t  decode_s3;

  assign opcode_s3  = header_s3.opcode;
  assign dma_s3     = header_s3.reth_dma_len;
  assign payload_s3 = header_s3.payload_len;

  always_comb begin
    logic first_send;
    logic middle_send;
    logic last_send;
    logic only_send;
    logic first_write;
    logic middle_write;
    logic last_write;
    logic only_write;
    logic is_read;

    first_send   = opcode_s3 == OP_SEND_FIRST;
    middle_send  = opcode_s3 == OP_SEND_MIDDLE;
    last_send    = (opcode_s3 == OP_SEND_LAST) | (opcode_s3 == OP_SEND_LAST_IMM);
    only_send    = (opcode_s3 == OP_SEND_ONLY) | (opcode_s3 == OP_SEND_ONLY_IMM);
    first_write  = opcode_s3 == OP_WRITE_FIRST;
    middle_write = opcode_s3 == OP_WRITE_MIDDLE;
    last_write   = (opcode_s3 == OP_WRITE_LAST) | (opcode_s3 == OP_WRITE_LAST_IMM);
    only_write   = (opcode_s3 == OP_WRITE_ONLY) | (opcode_s3 == OP_WRITE_ONLY_IMM);
    is_read      = opcode_s3 == OP_READ_REQUEST;

    decode_s3.qp              = header_s3.dest_qp[8:0];
    decode_s3.psn             = header_s3.psn;
    decode_s3.opcode          = opcode_s3;
    decode_s3.solicited       = header_s3.solicited;
    decode_s3.ack_req         = header_s3.ack_req;
    decode_s3.has_imm         = header_s3.has_imm;
    decode_s3.payload_len     = payload_s3;
    decode_s3.qp_out_of_range = header_s3.dest_qp[23:9] != '0;

    // Opcode order and next sequence state
    decode_s3.is_read         = is_read;
    decode_s3.write_with_reth = first_write | only_write;
    decode_s3.order_idle      = first_send | only_send | first_write | only_write | is_read;
    decode_s3.order_send      = middle_send | last_send;
    decode_s3.order_write     = middle_write | last_write;
    decode_s3.msn_step        = last_send | only_send | last_write | only_write | is_read;

    if (first_send | middle_send) begin
      decode_s3.seq_next = SEQ_SEND;
    end else if (first_write | middle_write) begin
      decode_s3.seq_next = SEQ_WRITE;
    end else begin
      decode_s3.seq_next = SEQ_IDLE;
    end

    // Payload rules
    decode_s3.payload_exact   = first_send | middle_send | first_write | middle_write;
    decode_s3.payload_limited = last_send | only_send | last_write | only_write;
    decode_s3.request_bad     = (header_s3.has_reth & dma_s3[31] & (dma_s3[30:0] != '0))
                              | (is_read & (payload_s3 != '0))
                              | ((last_send | last_write) & (payload_s3 == '0))
                              | (only_write & ({19'd0, payload_s3} != dma_s3));

    // Access rules that need no context
    decode_s3.dma_zero        = dma_s3 == '0;
    decode_s3.access_checked  = header_s3.has_reth & (dma_s3 != '0);
    decode_s3.va_high         = header_s3.reth_va[63:48] != '0;
    decode_s3.va              = header_s3.reth_va[47:0];
    decode_s3.rkey            = header_s3.reth_rkey;
    decode_s3.va_end          = {1'b0, header_s3.reth_va[47:0]} + {17'd0, dma_s3};
    decode_s3.dma_len         = dma_s3;

    for (int shift = 0; shift < 5; shift++) begin
      decode_s3.dma_round[shift] = (dma_s3 & ((32'd1 << (8 + shift)) - 32'd1)) != '0;
    end
  end

  // S4 RECORD
  logic       valid_s4;
  logic       stale_s4;
  s4_record_t record_s4;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk_core) begin
    stale_s4  <= stale_s3 | load_hit(load_held, load_qp, header_s3.dest_qp[8:0]);
    record_s4 <= decode_s3;
  end

  // S4 CONTEXT CHECKS
  logic [2:0]  mtu_shift;           // log2 of the path MTU, less 8
  logic [12:0] mtu_bytes;
  logic [23:0] response_count;
  s5_record_t  checked_s4;

  always_comb begin
    if ((read_static.mtu_code >= 3'd1) & (read_static.mtu_code <= 3'd5)) begin
      mtu_shift = read_static.mtu_code - 3'd1;
    end else begin
      mtu_shift = 3'd4;
    end

    mtu_bytes      = 13'd256 << mtu_shift;
    response_count = 24'(record_s4.dma_len >> (5'd8 + 5'(mtu_shift)))
                   + 24'(record_s4.dma_round[mtu_shift] | record_s4.dma_zero);

    checked_s4.qp              = record_s4.qp;
    checked_s4.psn             = record_s4.psn;
    checked_s4.opcode          = record_s4.opcode;
    checked_s4.solicited       = record_s4.solicited;
    checked_s4.ack_req         = record_s4.ack_req;
    checked_s4.has_imm         = record_s4.has_imm;
    checked_s4.payload_len     = record_s4.payload_len;
    checked_s4.mtu_code        = read_static.mtu_code;
    checked_s4.invalid_qp      = record_s4.qp_out_of_range | ~read_qp_valid;
    checked_s4.invalid_request = record_s4.request_bad
                               | (record_s4.payload_exact & (record_s4.payload_len != mtu_bytes))
                               | (record_s4.payload_limited & (record_s4.payload_len > mtu_bytes));
    checked_s4.access_early    = record_s4.access_checked
                               & (record_s4.va_high
                                 | (record_s4.write_with_reth & ~read_static.rights[0])
                                 | (record_s4.is_read & ~read_static.rights[1])
                                 | (record_s4.rkey != read_static.rkey)
                                 | (record_s4.va < read_static.region_base));
    checked_s4.access_checked  = record_s4.access_checked;
    checked_s4.va_end          = record_s4.va_end;
    checked_s4.region_end      = {1'b0, read_static.region_base} + {17'd0, read_static.region_len};
    checked_s4.increment       = record_s4.is_read ? response_count : 24'd1;
    checked_s4.order_idle      = record_s4.order_idle;
    checked_s4.order_send      = record_s4.order_send;
    checked_s4.order_write     = record_s4.order_write;
    checked_s4.seq_next        = record_s4.seq_next;
    checked_s4.msn_step        = record_s4.msn_step;
    checked_s4.hot             = read_hot;
    checked_s4.hot.spare       = '0;
    {checked_s4.psn_new, checked_s4.psn_gap} = psn_class(record_s4.psn, read_hot.expected_psn);
  end

  // S5 RECORD
  logic       valid_s5;
  logic       stale_s5;
  s5_record_t record_s5;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge clk_core) begin
    stale_s5  <= stale_s4 | load_hit(load_held, load_qp, record_s4.qp);
    record_s5 <= checked_s4;
  end

  // S6 COMMIT REGISTER, ALSO THE NEWEST FORWARDING ENTRY
  logic       commit_changed;      // last cycle's commit changed the hot state
  logic       commit_pass;
  logic [8:0] commit_qp;
  hot_state_t commit_state;

  // S5 FORWARDING MERGE
  // The newest matching commit wins: the commit register, then ages 2 to 4,
  // then the state read at S2.
  open_record_t merged_s5;

  always_comb begin
    logic [1:0] candidate_class [4];
    logic [3:0] candidate_hit;

    candidate_hit[0]   = commit_changed & (commit_qp == record_s5.qp);
    candidate_class[0] = psn_class(record_s5.psn, commit_state.expected_psn);
    for (int age = 0; age < 3; age++) begin
      candidate_hit[age + 1]   = forward_valid[age] & (forward_qp[age] == record_s5.qp);
      candidate_class[age + 1] = psn_class(record_s5.psn, forward_state[age].expected_psn);
    end

    merged_s5.qp              = record_s5.qp;
    merged_s5.psn             = record_s5.psn;
    merged_s5.opcode          = record_s5.opcode;
    merged_s5.solicited       = record_s5.solicited;
    merged_s5.ack_req         = record_s5.ack_req;
    merged_s5.has_imm         = record_s5.has_imm;
    merged_s5.payload_len     = record_s5.payload_len;
    merged_s5.mtu_code        = record_s5.mtu_code;
    merged_s5.invalid_qp      = record_s5.invalid_qp;
    merged_s5.invalid_request = record_s5.invalid_request;
    merged_s5.access_fail     = record_s5.access_early
                              | (record_s5.access_checked & (record_s5.va_end > record_s5.region_end));
    merged_s5.next_psn        = record_s5.psn + record_s5.increment;
    merged_s5.order_idle      = record_s5.order_idle;
    merged_s5.order_send      = record_s5.order_send;
    merged_s5.order_write     = record_s5.order_write;
    merged_s5.seq_next        = record_s5.seq_next;
    merged_s5.msn_step        = record_s5.msn_step;
    merged_s5.stale           = stale_s5;

    if (candidate_hit[0]) begin
      merged_s5.hot                           = commit_state;
      {merged_s5.psn_new, merged_s5.psn_gap}  = candidate_class[0];
    end else if (candidate_hit[1]) begin
      merged_s5.hot                           = forward_state[0];
      {merged_s5.psn_new, merged_s5.psn_gap}  = candidate_class[1];
    end else if (candidate_hit[2]) begin
      merged_s5.hot                           = forward_state[1];
      {merged_s5.psn_new, merged_s5.psn_gap}  = candidate_class[2];
    end else if (candidate_hit[3]) begin
      merged_s5.hot                           = forward_state[2];
      {merged_s5.psn_new, merged_s5.psn_gap}  = candidate_class[3];
    end else begin
      merged_s5.hot                           = record_s5.hot;
      {merged_s5.psn_new, merged_s5.psn_gap}  = {record_s5.psn_new, record_s5.psn_gap};
    end
  end

  // WAITING RECORD
  logic         waiting;
  open_record_t record_wait;
  open_record_t snooped_wait;

  always_comb begin
    snooped_wait = record_wait;
    if (commit_changed & (commit_qp == record_wait.qp)) begin
      snooped_wait.hot                              = commit_state;
      {snooped_wait.psn_new, snooped_wait.psn_gap}  = psn_class(record_wait.psn, commit_state.expected_psn);
    end
  end

  // OLDEST OPEN RECORD
  // A truncation drops the oldest record first. The waiting record is older
  // than the one arriving at S5, and at most one of them survives.
  logic         keep_wait;
  logic         open_valid;
  open_record_t open_record;

  assign keep_wait  = waiting & ~close_truncate_s5;
  assign open_valid = keep_wait | (valid_s5 & (waiting | ~close_truncate_s5));

  always_comb begin
    open_record       = keep_wait ? snooped_wait : merged_s5;
    open_record.stale = open_record.stale | load_hit(load_held, load_qp, open_record.qp);
  end

  // S6 RECORD
  logic         valid_s6;
  open_record_t record_s6;
  logic         same_qp_s6;          // the previous S6 record had this QP
  logic         prev_new_s6;         // PSN class if that record passes
  logic         prev_gap_s6;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      waiting  <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      waiting  <= open_valid & ~close_valid_s5;
      valid_s6 <= open_valid & close_valid_s5;
    end
  end

  always_ff @(posedge clk_core) begin
    record_wait                <= open_record;
    record_s6                  <= open_record;
    same_qp_s6                 <= valid_s6 & (record_s6.qp == open_record.qp);
    {prev_new_s6, prev_gap_s6} <= keep_wait ? psn_class(record_wait.psn, record_s6.next_psn)
                                            : psn_class(record_s5.psn, record_s6.next_psn);
  end

  // S6 LOOP
  // The previous cycle's commit on the same QP is taken from the commit
  // register. Everything else was settled at S4 and S5.
  logic       use_commit;
  logic       after_pass;
  logic [23:0] current_psn;
  logic [23:0] current_msn;
  logic [1:0]  current_seq;
  logic        current_nak;
  logic       psn_new;
  logic       psn_gap;
  logic       order_ok;
  logic       stale_now;
  logic       admitted;
  logic       pass;
  logic       gap;
  logic [23:0] msn_next;

  assign use_commit = same_qp_s6 & commit_changed;
  assign after_pass = same_qp_s6 & commit_pass;
  assign current_psn = use_commit ? commit_state.expected_psn : record_s6.hot.expected_psn;
  assign current_msn = use_commit ? commit_state.msn : record_s6.hot.msn;
  assign current_seq = use_commit ? commit_state.seq_state : record_s6.hot.seq_state;
  assign current_nak = use_commit ? commit_state.nak_outstanding : record_s6.hot.nak_outstanding;
  assign psn_new    = after_pass ? prev_new_s6 : record_s6.psn_new;
  assign psn_gap    = after_pass ? prev_gap_s6 : record_s6.psn_gap;

  always_comb begin
    case (current_seq)
      SEQ_IDLE:  order_ok = record_s6.order_idle;
      SEQ_SEND:  order_ok = record_s6.order_send;
      SEQ_WRITE: order_ok = record_s6.order_write;
      default:   order_ok = 1'b0;
    endcase
  end

  assign stale_now = record_s6.stale | load_hit(load_held, load_qp, record_s6.qp);
  assign admitted  = valid_s6 & ~record_s6.invalid_qp & ~stale_now & ~desc_full;
  assign pass      = admitted & psn_new & order_ok & ~record_s6.invalid_request & ~record_s6.access_fail;
  assign gap       = admitted & psn_gap;

  // The MSN step enters last, so each bit only waits for its carry mask.
  function automatic logic [23:0] carry_mask(logic [23:0] value);
    carry_mask[0] = 1'b1;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      carry_mask[bit_index] = carry_mask[bit_index - 1] & value[bit_index - 1];
    end
  endfunction

  logic [23:0] carry_current;      // bits below are all ones

  assign carry_current = use_commit ? carry_mask(commit_state.msn) : carry_mask(record_s6.hot.msn);
  assign msn_next      = current_msn ^ ({24{pass & record_s6.msn_step}} & carry_current);

  // VERDICT
  always_comb begin
    if (record_s6.invalid_qp) begin
      verdict_s6 = VERDICT_INVALID_QP;
    end else if (stale_now) begin
      verdict_s6 = VERDICT_CONTEXT_CHANGED;
    end else if (desc_full) begin
      verdict_s6 = VERDICT_NO_SPACE;
    end else if (~psn_new & ~psn_gap) begin
      verdict_s6 = VERDICT_DUPLICATE;
    end else if (psn_gap) begin
      verdict_s6 = VERDICT_GAP;
    end else if (~order_ok) begin
      verdict_s6 = VERDICT_OPCODE_ORDER;
    end else if (record_s6.invalid_request) begin
      verdict_s6 = VERDICT_INVALID_REQUEST;
    end else if (record_s6.access_fail) begin
      verdict_s6 = VERDICT_ACCESS;
    end else begin
      verdict_s6 = VERDICT_PASS;
    end
  end

  // COMMIT
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      commit_changed <= 1'b0;
      commit_pass    <= 1'b0;
    end else begin
      commit_changed <= close_ok_s6 & (pass | gap);
      commit_pass    <= close_ok_s6 & pass;
    end
  end

  always_ff @(posedge clk_core) begin
    commit_qp                    <= record_s6.qp;
    commit_state.spare           <= '0;
    commit_state.nak_outstanding <= ~pass;
    commit_state.seq_state       <= pass ? record_s6.seq_next : current_seq;
    commit_state.msn             <= msn_next;
    commit_state.expected_psn    <= pass ? record_s6.next_psn : current_psn;
  end

  assign writeback_valid = commit_changed;
  assign writeback_qp    = commit_qp;
  assign writeback_state = commit_state;

  // DESCRIPTOR
  assign desc_push = close_ok_s6 & admitted;

  always_comb begin
    desc_push_data                     = '0;
    desc_push_data.verdict             = verdict_s6;
    desc_push_data.opcode              = record_s6.opcode;
    desc_push_data.psn                 = gap ? current_psn : record_s6.psn;  // a NAK names the expected PSN
    desc_push_data.qp                  = record_s6.qp;
    desc_push_data.msn                 = msn_next;
    desc_push_data.payload_len         = record_s6.payload_len;
    desc_push_data.nak_was_outstanding = current_nak;
    desc_push_data.solicited           = record_s6.solicited;
    desc_push_data.ack_req             = record_s6.ack_req;
    desc_push_data.has_imm             = record_s6.has_imm;
    desc_push_data.mtu_code            = record_s6.mtu_code;
  end

endmodule
