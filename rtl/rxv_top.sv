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

  // RESETS
  logic rst_core;
  logic rst_pt;
  logic rst_reg;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (rst_core)
  );

  reset_sync u_pt_reset_sync (
    .clk       (clk_pt),
    .rst_n_in  (rst_pt_n),
    .scan_mode (scan_mode),
    .rst_out   (rst_pt)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out   (rst_reg)
  );

  // S0 BEAT AND TRACKING
  logic         s0_valid;
  logic [511:0] s0_data;
  logic [1:0]   s0_seg_start;
  logic [1:0]   s0_seg_end;
  logic [11:0]  s0_seg_bytes;
  logic [1:0]   s1_first_seg;
  logic [1:0]   s1_header_seg;
  logic [1:0]   s1_packet_end;
  logic [1:0]   s1_orphan_end;
  logic [1:0]   s1_truncated;
  logic [8:0]   s1_end_index;
  logic [511:0] s1_data;
  logic [11:0]  s1_seg_bytes;

  rx_ingress u_rx_ingress (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_seg_start  (rx_seg_start),
    .rx_seg_end    (rx_seg_end),
    .rx_seg_bytes  (rx_seg_bytes),
    .s0_valid      (s0_valid),
    .s0_data       (s0_data),
    .s0_seg_start  (s0_seg_start),
    .s0_seg_end    (s0_seg_end),
    .s0_seg_bytes  (s0_seg_bytes),
    .s1_first_seg  (s1_first_seg),
    .s1_header_seg (s1_header_seg),
    .s1_packet_end (s1_packet_end),
    .s1_orphan_end (s1_orphan_end),
    .s1_truncated  (s1_truncated),
    .s1_end_index  (s1_end_index)
  );

  // ICRC
  logic s5_icrc_ok;

  icrc_check u_icrc_check (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .s0_valid      (s0_valid),
    .s0_seg_end    (s0_seg_end),
    .s0_seg_bytes  (s0_seg_bytes),
    .s1_data       (s1_data),
    .s1_first_seg  (s1_first_seg),
    .s1_header_seg (s1_header_seg),
    .s5_icrc_ok    (s5_icrc_ok)
  );

  // LOOKUP AND CLOSE
  logic             lookup_valid;
  rxv_pkg::header_t lookup_hdr;
  logic             close_truncate_s5;
  logic             close_valid_s5;
  logic             close_ok_s6;
  logic [3:0]       verdict_s6;
  logic [1:0]       s6_lookup_end;
  logic             s6_icrc_error;

  seg_aligner u_seg_aligner (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .scan_en           (scan_en),
    .s1_data           (s1_data),
    .s1_seg_bytes      (s1_seg_bytes),
    .s1_first_seg      (s1_first_seg),
    .s1_header_seg     (s1_header_seg),
    .s1_packet_end     (s1_packet_end),
    .s1_truncated      (s1_truncated),
    .s1_end_index      (s1_end_index),
    .s5_icrc_ok        (s5_icrc_ok),
    .lookup_valid      (lookup_valid),
    .lookup_hdr        (lookup_hdr),
    .close_truncate_s5 (close_truncate_s5),
    .close_valid_s5    (close_valid_s5),
    .close_ok_s6       (close_ok_s6),
    .s6_lookup_end     (s6_lookup_end),
    .s6_icrc_error     (s6_icrc_error)
  );

  // BEAT PIPELINE
  logic [1:0] evt_packet_end;
  logic [1:0] evt_orphan_end;
  logic [1:0] evt_truncated;

  stream_delay u_stream_delay (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_data        (s0_data),
    .s0_seg_start   (s0_seg_start),
    .s0_seg_end     (s0_seg_end),
    .s0_seg_bytes   (s0_seg_bytes),
    .s1_packet_end  (s1_packet_end),
    .s1_orphan_end  (s1_orphan_end),
    .s1_truncated   (s1_truncated),
    .s1_data        (s1_data),
    .s1_seg_bytes   (s1_seg_bytes),
    .close_ok_s6    (close_ok_s6),
    .verdict_s6     (verdict_s6),
    .s6_lookup_end  (s6_lookup_end),
    .s6_icrc_error  (s6_icrc_error),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_seg_start   (tx_seg_start),
    .tx_seg_end     (tx_seg_end),
    .tx_seg_bytes   (tx_seg_bytes),
    .tx_seg_verdict (tx_seg_verdict),
    .evt_packet_end (evt_packet_end),
    .evt_orphan_end (evt_orphan_end),
    .evt_truncated  (evt_truncated)
  );

  // CONTEXT STORE
  rxv_pkg::static_ctx_t      read_static;
  rxv_pkg::hot_state_t       read_hot;
  logic                      read_qp_valid;
  logic                      writeback_valid;
  logic [8:0]                writeback_qp;
  rxv_pkg::hot_state_t       writeback_state;
  logic [2:0]                forward_valid;
  logic [2:0][8:0]           forward_qp;
  rxv_pkg::hot_state_t [2:0] forward_state;
  logic                      load_accept;
  logic                      load_held;
  logic [8:0]                load_qp;

  ctx_store u_ctx_store (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .lookup_valid    (lookup_valid),
    .lookup_qp       (lookup_hdr.dest_qp[8:0]),
    .read_static     (read_static),
    .read_hot        (read_hot),
    .read_qp_valid   (read_qp_valid),
    .writeback_valid (writeback_valid),
    .writeback_qp    (writeback_qp),
    .writeback_state (writeback_state),
    .forward_valid   (forward_valid),
    .forward_qp      (forward_qp),
    .forward_state   (forward_state),
    .ctx_valid       (ctx_valid),
    .ctx_index       (ctx_index),
    .ctx_data        (ctx_data),
    .ctx_ready       (ctx_ready),
    .load_accept     (load_accept),
    .load_held       (load_held),
    .load_qp         (load_qp)
  );

  // CHECKER
  logic                 desc_full;
  logic                 desc_push;
  rxv_pkg::descriptor_t desc_push_data;

  rc_check u_rc_check (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .lookup_valid      (lookup_valid),
    .lookup_hdr        (lookup_hdr),
    .read_static       (read_static),
    .read_hot          (read_hot),
    .read_qp_valid     (read_qp_valid),
    .forward_valid     (forward_valid),
    .forward_qp        (forward_qp),
    .forward_state     (forward_state),
    .load_held         (load_held),
    .load_qp           (load_qp),
    .close_truncate_s5 (close_truncate_s5),
    .close_valid_s5    (close_valid_s5),
    .close_ok_s6       (close_ok_s6),
    .verdict_s6        (verdict_s6),
    .writeback_valid   (writeback_valid),
    .writeback_qp      (writeback_qp),
    .writeback_state   (writeback_state),
    .desc_full         (desc_full),
    .desc_push         (desc_push),
    .desc_push_data    (desc_push_data)
  );

  // DESCRIPTOR QUEUE
  logic [4:0] desc_count;

  desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .push       (desc_push),
    .push_data  (desc_push_data),
    .full       (desc_full),
    .desc_count (desc_count),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready)
  );

  // EVENT COUNTERS
  logic [3:0]  counter_index;
  logic        counter_clear;
  logic [31:0] counter_value;

  event_counters u_event_counters (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .tx_valid       (tx_valid),
    .tx_seg_end     (tx_seg_end),
    .tx_seg_verdict (tx_seg_verdict),
    .evt_packet_end (evt_packet_end),
    .evt_orphan_end (evt_orphan_end),
    .evt_truncated  (evt_truncated),
    .load_accept    (load_accept),
    .desc_push      (desc_push),
    .counter_index  (counter_index),
    .counter_clear  (counter_clear),
    .counter_value  (counter_value)
  );

  // REGISTER BRIDGE
  // reg_wdata is left unread, because a write only clears a counter.
  reg_bridge #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_reg_bridge (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .rst_core_n    (rst_core_n),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .rst_reg_n     (rst_reg_n),
    .scan_mode     (scan_mode),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .load_held     (load_held),
    .desc_count    (desc_count),
    .counter_index (counter_index),
    .counter_clear (counter_clear),
    .counter_value (counter_value)
  );

  // PASS-THROUGH BUS
  pt_pipe u_pt_pipe (
    .clk_pt (clk_pt),
    .rst_pt (rst_pt),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // SCAN
  // Scan insertion after synthesis connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
