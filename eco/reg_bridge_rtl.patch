Register bridge mend (release 1.2 on): an access starts only when reg_req rises. started_q marks an access started on the present level of reg_req, answered_q is set when that access's reg_ack is presented, and both are cleared while reg_req is low and by no reset, so a request held past its reg_ack is not served again, with or without a reset of either domain in between, while one abandoned by a reset is (interface specification, Registers and Resets). Applied after eco/ecn_rtl.patch.

diff -ru a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -95,9 +95,24 @@
   logic           request_start;
   logic           request_done;
 
-  assign request_start = reg_req & ~request_q & ~acknowledge_sync & ~reg_ack;
+  logic           started_q;      // an access started on the present level of reg_req
+  logic           answered_q;     // and its reg_ack was presented
+
+  // An access starts only when reg_req rises: reg_req may stay high for any number of cycles after
+  // reg_ack, and through a reset of either domain, and an answered request is not served again.
+  assign request_start = reg_req & ~request_q & ~acknowledge_sync & ~reg_ack & ~answered_q;
   assign request_done  = request_q & acknowledge_sync;
 
+  // No reset clears these two flops, and both are low from the first clk_reg edge that samples reg_req
+  // low, power-up included. An access answered before a reset is then not served again after it. One
+  // that a reset abandons before its reg_ack leaves answered_q low and, with reg_req held, is served
+  // once both domains are out of reset. A reg_ack of an access abandoned in the cycles before the reset
+  // takes hold answers no request that rose after it, since no access started on that rise.
+  always_ff @(posedge clk_reg) begin
+    started_q  <= reg_req & (started_q | (request_start & ~reg_side_rst));
+    answered_q <= reg_req & (answered_q | (reg_ack & started_q));
+  end
+
   always_ff @(posedge clk_reg) begin
     if (reg_side_rst) begin
       request_q <= 1'b0;
