// Sixteen 32-bit event counters in the core domain.
module event_counters
  import rxv_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  // VALIDATED STREAM
  input  logic        tx_valid,
  input  logic [1:0]  tx_seg_end,
  input  logic [7:0]  tx_seg_verdict,
  input  logic [1:0]  evt_packet_end,
  input  logic [1:0]  evt_orphan_end,
  input  logic [1:0]  evt_truncated,

  // LOADS AND DESCRIPTORS
  input  logic        load_accept,
  input  logic        desc_push,

  // REGISTER ACCESS
  input  logic [3:0]  counter_index,
  input  logic        counter_clear,
  output logic [31:0] counter_value
);

  // VERDICTS PER SEGMENT
  logic [1:0]  verdict_end;      // end segment of an open packet
  logic [10:0] verdict_seen_0;   // one-hot verdict code
  logic [10:0] verdict_seen_1;

  assign verdict_end    = {2{tx_valid}} & tx_seg_end & ~evt_orphan_end;
  assign verdict_seen_0 = {10'd0, verdict_end[0]} << tx_seg_verdict[3:0];
  assign verdict_seen_1 = {10'd0, verdict_end[1]} << tx_seg_verdict[7:4];

  // EVENTS PER COUNTER
  wire [COUNTERS-1:0][1:0] events;  // one bit per segment

  assign events[EVT_PACKETS]         = evt_packet_end;
  assign events[EVT_PASS]            = {verdict_seen_1[VERDICT_PASS], verdict_seen_0[VERDICT_PASS]};
  assign events[EVT_DUPLICATE]       = {verdict_seen_1[VERDICT_DUPLICATE], verdict_seen_0[VERDICT_DUPLICATE]};
  assign events[EVT_GAP]             = {verdict_seen_1[VERDICT_GAP], verdict_seen_0[VERDICT_GAP]};
  assign events[EVT_ICRC]            = {verdict_seen_1[VERDICT_ICRC], verdict_seen_0[VERDICT_ICRC]};
  assign events[EVT_MALFORMED]       = {verdict_seen_1[VERDICT_MALFORMED], verdict_seen_0[VERDICT_MALFORMED]};
  assign events[EVT_TRUNCATED]       = evt_truncated;
  assign events[EVT_INVALID_QP]      = {verdict_seen_1[VERDICT_INVALID_QP], verdict_seen_0[VERDICT_INVALID_QP]};
  assign events[EVT_OPCODE_ORDER]    = {verdict_seen_1[VERDICT_OPCODE_ORDER], verdict_seen_0[VERDICT_OPCODE_ORDER]};
  assign events[EVT_ACCESS]          = {verdict_seen_1[VERDICT_ACCESS], verdict_seen_0[VERDICT_ACCESS]};
  assign events[EVT_INVALID_REQUEST] = {verdict_seen_1[VERDICT_INVALID_REQUEST], verdict_seen_0[VERDICT_INVALID_REQUEST]};
  assign events[EVT_NO_SPACE]        = {verdict_seen_1[VERDICT_NO_SPACE], verdict_seen_0[VERDICT_NO_SPACE]};
  assign events[EVT_CONTEXT_CHANGED] = {verdict_seen_1[VERDICT_CONTEXT_CHANGED], verdict_seen_0[VERDICT_CONTEXT_CHANGED]};
  assign events[EVT_CONTEXT_LOADS]   = {1'b0, load_accept};
  assign events[EVT_DESCRIPTORS]     = {1'b0, desc_push};
  assign events[EVT_ORPHAN_ENDS]     = evt_orphan_end;

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counts;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [1:0]  increment_q;
    logic        clear_q;
    logic [31:0] count_q;

    // The clear is registered alongside the increment, so an event in the
    // cycle of the clear still lands after it.
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        increment_q <= '0;
        clear_q     <= 1'b0;
      end else begin
        increment_q <= {events[i][1] & events[i][0], events[i][1] ^ events[i][0]};
        clear_q     <= counter_clear & (counter_index == 4'(i));
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        count_q <= '0;
      end else if (clear_q) begin
        count_q <= {30'd0, increment_q};
      end else begin
        count_q <= count_q + {30'd0, increment_q};
      end
    end

    assign counts[i] = count_q;
  end

  // READ SELECT
  assign counter_value = counts[counter_index];

endmodule
