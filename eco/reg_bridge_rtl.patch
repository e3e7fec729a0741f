Register bridge mend (release 1.2 on): an access starts only on a new request. answered_q, set when the access is answered and cleared while reg_req is low, holds request_start off, so a reg_req held past reg_ack is not served again (interface specification, Registers). Applied after eco/ecn_rtl.patch.

diff -ru a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -94,12 +94,25 @@
   logic           acknowledge_sync;
   logic           request_start;
   logic           request_done;
+  logic           answered_q;     // the access of this reg_req is answered; low again once reg_req is low
 
-  assign request_start = reg_req & ~request_q & ~acknowledge_sync & ~reg_ack;
+  // An access starts on a new request only: reg_req may stay high for any number of cycles
+  // after reg_ack, and it must fall before the next access can start.
+  assign request_start = reg_req & ~request_q & ~acknowledge_sync & ~reg_ack & ~answered_q;
   assign request_done  = request_q & acknowledge_sync;
 
   always_ff @(posedge clk_reg) begin
     if (reg_side_rst) begin
+      answered_q <= 1'b0;
+    end else if (request_done) begin
+      answered_q <= 1'b1;
+    end else if (~reg_req) begin
+      answered_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_reg) begin
+    if (reg_side_rst) begin
       request_q <= 1'b0;
     end else if (request_start) begin
       request_q <= 1'b1;
