// Shared widths, codes and record layouts of the receive validator.
package rxv_pkg;

  // SIZES
  localparam int BEAT_BITS    = 512;
  localparam int SEG_BITS     = 256;
  localparam int SEG_BYTES    = 32;
  localparam int QP_COUNT     = 512;
  localparam int QP_BITS      = 9;
  localparam int PT_BITS      = 576;
  localparam int DESC_BITS    = 96;
  localparam int CTX_BITS     = 192;
  localparam int STATIC_BITS  = 128;
  localparam int HOT_BITS     = 64;
  localparam int COUNTERS     = 16;

  // VERDICT CODES
  typedef enum logic [3:0] {
    VERDICT_PASS            = 4'd0,
    VERDICT_DUPLICATE       = 4'd1,
    VERDICT_GAP             = 4'd2,
    VERDICT_ICRC            = 4'd3,
    VERDICT_MALFORMED       = 4'd4,
    VERDICT_INVALID_QP      = 4'd5,
    VERDICT_OPCODE_ORDER    = 4'd6,
    VERDICT_ACCESS          = 4'd7,
    VERDICT_INVALID_REQUEST = 4'd8,
    VERDICT_NO_SPACE        = 4'd9,
    VERDICT_CONTEXT_CHANGED = 4'd10
  } verdict_t;

  // RC REQUEST OPCODES
  localparam logic [7:0] OP_SEND_FIRST          = 8'h00;
  localparam logic [7:0] OP_SEND_MIDDLE         = 8'h01;
  localparam logic [7:0] OP_SEND_LAST           = 8'h02;
  localparam logic [7:0] OP_SEND_LAST_IMM       = 8'h03;
  localparam logic [7:0] OP_SEND_ONLY           = 8'h04;
  localparam logic [7:0] OP_SEND_ONLY_IMM       = 8'h05;
  localparam logic [7:0] OP_WRITE_FIRST         = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE        = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST          = 8'h08;
  localparam logic [7:0] OP_WRITE_LAST_IMM      = 8'h09;
  localparam logic [7:0] OP_WRITE_ONLY          = 8'h0A;
  localparam logic [7:0] OP_WRITE_ONLY_IMM      = 8'h0B;
  localparam logic [7:0] OP_READ_REQUEST        = 8'h0C;

  // OPCODE SEQUENCE STATE
  localparam logic [1:0] SEQ_IDLE  = 2'd0;
  localparam logic [1:0] SEQ_SEND  = 2'd1;
  localparam logic [1:0] SEQ_WRITE = 2'd2;

  // STATIC CONTEXT, 128 BITS
  typedef struct packed {
    logic [8:0]  spare;
    logic        valid;
    logic [2:0]  mtu_code;     // 1 = 256 B ... 5 = 4096 B
    logic [2:0]  rights;       // bit 0 remote write, bit 1 remote read, bit 2 unused
    logic [31:0] region_len;
    logic [47:0] region_base;
    logic [31:0] rkey;
  } static_ctx_t;

  // HOT STATE, 64 BITS
  typedef struct packed {
    logic [12:0] spare;
    logic        nak_outstanding;
    logic [1:0]  seq_state;
    logic [23:0] msn;
    logic [23:0] expected_psn;
  } hot_state_t;

  // HEADER RECORD, ALIGNER TO CONTEXT PIPELINE
  typedef struct packed {
    logic        malformed;    // header fields fail the format rules; no lookup
    logic [23:0] dest_qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic        solicited;
    logic        ack_req;
    logic [1:0]  pad_count;
    logic        has_reth;
    logic        has_imm;
    logic [63:0] reth_va;
    logic [31:0] reth_rkey;
    logic [31:0] reth_dma_len;
    logic [15:0] ip_total_len;
    logic [12:0] payload_len;  // ip_total_len minus headers, pad and ICRC
  } header_t;

  // DESCRIPTOR, 96 BITS
  typedef struct packed {
    logic [6:0]  spare;
    logic [2:0]  mtu_code;
    logic        has_imm;
    logic        ack_req;
    logic        solicited;
    logic        nak_was_outstanding;
    logic [12:0] payload_len;
    logic [23:0] msn;
    logic [8:0]  qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [3:0]  verdict;
  } descriptor_t;

  // EVENT COUNTER INDEX
  localparam int EVT_PACKETS         = 0;
  localparam int EVT_PASS            = 1;
  localparam int EVT_DUPLICATE       = 2;
  localparam int EVT_GAP             = 3;
  localparam int EVT_ICRC            = 4;
  localparam int EVT_MALFORMED       = 5;
  localparam int EVT_TRUNCATED       = 6;
  localparam int EVT_INVALID_QP      = 7;
  localparam int EVT_OPCODE_ORDER    = 8;
  localparam int EVT_ACCESS          = 9;
  localparam int EVT_INVALID_REQUEST = 10;
  localparam int EVT_NO_SPACE        = 11;
  localparam int EVT_CONTEXT_CHANGED = 12;
  localparam int EVT_CONTEXT_LOADS   = 13;
  localparam int EVT_DESCRIPTORS     = 14;
  localparam int EVT_ORPHAN_ENDS     = 15;

  // REGISTER MAP
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_PARAMS      = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_COUNTER0    = 16'h0100;
  localparam logic [31:0] BLOCK_ID        = 32'h5258_5601;

endpackage
