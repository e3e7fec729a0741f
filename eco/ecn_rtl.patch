Release 1.1 RTL: ECN congestion mark in descriptor bit 89 and event counter 16 (ECN_CE) at 0x0140.

Only in b: design.json
diff -ru a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv	2026-12-25 00:28:00.623165525 +0000
+++ b/rtl/event_counters.sv	2026-12-25 00:28:05.577576965 +0000
@@ -1,4 +1,4 @@
-// Sixteen 32-bit event counters in the core domain.
+// Seventeen 32-bit event counters in the core domain.
 module event_counters
   import rxv_pkg::*;
 (
@@ -16,9 +16,10 @@
   // LOADS AND DESCRIPTORS
   input  logic        load_accept,
   input  logic        desc_push,
+  input  logic        desc_ecn_ce,
 
   // REGISTER ACCESS
-  input  logic [3:0]  counter_index,
+  input  logic [4:0]  counter_index,
   input  logic        counter_clear,
   output logic [31:0] counter_value
 );
@@ -51,6 +52,7 @@
   assign events[EVT_CONTEXT_LOADS]   = {1'b0, load_accept};
   assign events[EVT_DESCRIPTORS]     = {1'b0, desc_push};
   assign events[EVT_ORPHAN_ENDS]     = evt_orphan_end;
+  assign events[EVT_ECN_CE]          = {1'b0, desc_push & desc_ecn_ce};
 
   // COUNTERS
   logic [COUNTERS-1:0][31:0] counts;
@@ -68,7 +70,7 @@
         clear_q     <= 1'b0;
       end else begin
         increment_q <= {events[i][1] & events[i][0], events[i][1] ^ events[i][0]};
-        clear_q     <= counter_clear & (counter_index == 4'(i));
+        clear_q     <= counter_clear & (counter_index == 5'(i));
       end
     end
 
@@ -86,6 +88,7 @@
   end
 
   // READ SELECT
-  assign counter_value = counts[counter_index];
+  // The bridge decodes no index past the last counter.
+  assign counter_value = (counter_index < 5'(COUNTERS)) ? counts[counter_index] : '0;
 
 endmodule
diff -ru a/rtl/rc_check.sv b/rtl/rc_check.sv
--- a/rtl/rc_check.sv	2026-12-25 00:28:00.623335524 +0000
+++ b/rtl/rc_check.sv	2026-12-25 00:28:00.814381800 +0000
@@ -42,6 +42,7 @@
 
   // RECORD LAYOUTS
   typedef struct packed {
+    logic        ecn_ce;
     logic [8:0]  qp;
     logic [23:0] psn;
     logic [7:0]  opcode;
@@ -71,6 +72,7 @@
   } s4_record_t;
 
   typedef struct packed {
+    logic        ecn_ce;
     logic [8:0]  qp;
     logic [23:0] psn;
     logic [7:0]  opcode;
@@ -97,6 +99,7 @@
   } s5_record_t;
 
   typedef struct packed {
+    logic        ecn_ce;
     logic [8:0]  qp;
     logic [23:0] psn;
     logic [7:0]  opcode;
@@ -181,6 +184,7 @@
     only_write   = (opcode_s3 == OP_WRITE_ONLY) | (opcode_s3 == OP_WRITE_ONLY_IMM);
     is_read      = opcode_s3 == OP_READ_REQUEST;
 
+    decode_s3.ecn_ce          = header_s3.ecn_ce;
     decode_s3.qp              = header_s3.dest_qp[8:0];
     decode_s3.psn             = header_s3.psn;
     decode_s3.opcode          = opcode_s3;
@@ -263,6 +267,7 @@
     response_count = 24'(record_s4.dma_len >> (5'd8 + 5'(mtu_shift)))
                    + 24'(record_s4.dma_round[mtu_shift] | record_s4.dma_zero);
 
+    checked_s4.ecn_ce          = record_s4.ecn_ce;
     checked_s4.qp              = record_s4.qp;
     checked_s4.psn             = record_s4.psn;
     checked_s4.opcode          = record_s4.opcode;
@@ -335,6 +340,7 @@
       candidate_class[age + 1] = psn_class(record_s5.psn, forward_state[age].expected_psn);
     end
 
+    merged_s5.ecn_ce          = record_s5.ecn_ce;
     merged_s5.qp              = record_s5.qp;
     merged_s5.psn             = record_s5.psn;
     merged_s5.opcode          = record_s5.opcode;
@@ -543,6 +549,7 @@
     desc_push_data.ack_req             = record_s6.ack_req;
     desc_push_data.has_imm             = record_s6.has_imm;
     desc_push_data.mtu_code            = record_s6.mtu_code;
+    desc_push_data.ecn_ce              = record_s6.ecn_ce;
   end
 
 endmodule
diff -ru a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
--- a/rtl/reg_bridge.sv	2026-12-25 00:28:00.623411166 +0000
+++ b/rtl/reg_bridge.sv	2026-12-25 00:28:05.579197666 +0000
@@ -28,7 +28,7 @@
   input  logic [4:0]  desc_count,
 
   // EVENT COUNTERS
-  output logic [3:0]  counter_index,
+  output logic [4:0]  counter_index,
   output logic        counter_clear,
   input  logic [31:0] counter_value
 );
@@ -75,7 +75,8 @@
   logic           counter_hit;
   logic [OPS-1:0] operation;
 
-  assign counter_hit = (reg_addr[15:6] == REG_COUNTER0[15:6]) & (reg_addr[1:0] == 2'd0);
+  assign counter_hit = ((reg_addr[15:6] == REG_COUNTER0[15:6]) | (reg_addr[15:2] == REG_COUNTER16[15:2]))
+                     & (reg_addr[1:0] == 2'd0);
 
   always_comb begin
     operation                   = '0;
@@ -89,7 +90,7 @@
   // REGISTER SIDE HANDSHAKE
   logic           request_q;      // level to the core side
   logic [OPS-1:0] operation_q;    // held while request_q or its acknowledge is high
-  logic [3:0]     index_q;
+  logic [4:0]     index_q;
   logic           acknowledge_sync;
   logic           request_start;
   logic           request_done;
@@ -110,7 +111,7 @@
   always_ff @(posedge clk_reg) begin
     if (request_start) begin
       operation_q <= operation;
-      index_q     <= reg_addr[5:2];
+      index_q     <= reg_addr[6:2];
     end
   end
 
@@ -149,7 +150,7 @@
   logic           access_start;
   logic           access_q;          // the access runs in this cycle
   logic [OPS-1:0] operation_core_q;
-  logic [3:0]     index_core_q;
+  logic [4:0]     index_core_q;
 
   assign access_start = request_sync & ~access_q & ~acknowledge_q;
 
diff -ru a/rtl/rxv_pkg.sv b/rtl/rxv_pkg.sv
--- a/rtl/rxv_pkg.sv	2026-12-25 00:28:00.623583900 +0000
+++ b/rtl/rxv_pkg.sv	2026-12-25 00:28:00.811874697 +0000
@@ -12,7 +12,7 @@
   localparam int CTX_BITS     = 192;
   localparam int STATIC_BITS  = 128;
   localparam int HOT_BITS     = 64;
-  localparam int COUNTERS     = 16;
+  localparam int COUNTERS     = 17;
 
   // VERDICT CODES
   typedef enum logic [3:0] {
@@ -71,6 +71,7 @@
 
   // HEADER RECORD, ALIGNER TO CONTEXT PIPELINE
   typedef struct packed {
+    logic        ecn_ce;       // IPv4 ECN field at Congestion Experienced
     logic        malformed;    // header fields fail the format rules; no lookup
     logic [23:0] dest_qp;
     logic [23:0] psn;
@@ -89,7 +90,8 @@
 
   // DESCRIPTOR, 96 BITS
   typedef struct packed {
-    logic [6:0]  spare;
+    logic [5:0]  spare;
+    logic        ecn_ce;
     logic [2:0]  mtu_code;
     logic        has_imm;
     logic        ack_req;
@@ -120,12 +122,14 @@
   localparam int EVT_CONTEXT_LOADS   = 13;
   localparam int EVT_DESCRIPTORS     = 14;
   localparam int EVT_ORPHAN_ENDS     = 15;
+  localparam int EVT_ECN_CE          = 16;
 
   // REGISTER MAP
   localparam logic [15:0] REG_ID          = 16'h0000;
   localparam logic [15:0] REG_PARAMS      = 16'h0004;
   localparam logic [15:0] REG_STATUS      = 16'h0008;
   localparam logic [15:0] REG_COUNTER0    = 16'h0100;
+  localparam logic [15:0] REG_COUNTER16   = 16'h0140;
   localparam logic [31:0] BLOCK_ID        = 32'h5258_5601;
 
 endpackage
diff -ru a/rtl/rxv_top.sv b/rtl/rxv_top.sv
--- a/rtl/rxv_top.sv	2026-12-25 00:28:00.623643291 +0000
+++ b/rtl/rxv_top.sv	2026-12-25 00:28:05.579779277 +0000
@@ -284,7 +284,7 @@
   );
 
   // EVENT COUNTERS
-  logic [3:0]  counter_index;
+  logic [4:0]  counter_index;
   logic        counter_clear;
   logic [31:0] counter_value;
 
@@ -299,6 +299,7 @@
     .evt_truncated  (evt_truncated),
     .load_accept    (load_accept),
     .desc_push      (desc_push),
+    .desc_ecn_ce    (desc_push_data.ecn_ce),
     .counter_index  (counter_index),
     .counter_clear  (counter_clear),
     .counter_value  (counter_value)
diff -ru a/rtl/seg_aligner.sv b/rtl/seg_aligner.sv
--- a/rtl/seg_aligner.sv	2026-12-25 00:28:00.623727439 +0000
+++ b/rtl/seg_aligner.sv	2026-12-25 00:28:00.812738237 +0000
@@ -32,6 +32,7 @@
 
   // FIRST SEGMENT FIELDS
   typedef struct packed {
+    logic        ecn_ce;      // type of service bits 1:0 are 11
     logic        fixed_ok;    // version, fragment, protocol and UDP port
     logic [15:0] total_len;
     logic [7:0]  opcode;
@@ -53,6 +54,7 @@
                            & (fragment == 14'd0)
                            & (protocol == 8'd17)
                            & (udp_port == 16'd4791);
+    first_fields.ecn_ce    = segment[8*1 +: 2] == 2'b11;
     first_fields.total_len = {segment[8*2 +: 8], segment[8*3 +: 8]};
     first_fields.opcode    = segment[8*28 +: 8];
     first_fields.bth_flags = segment[8*29 +: 8];
@@ -126,6 +128,7 @@
     record.reth_rkey    = {<<8{second[8*16 +: 32]}};
     record.reth_dma_len = {<<8{second[8*20 +: 32]}};
     record.ip_total_len = first.total_len;
+    record.ecn_ce       = first.ecn_ce;
     record.payload_len  = payload_diff[12:0];
   end
 
