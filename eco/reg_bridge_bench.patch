Register bridge testbench (release 1.2 on): the registers run goes on to drop reg_req on time and 1 to 6 clk_reg cycles late after reads and counter clears, at each clk_reg phase of the bench (test_reg_late_drop, also +test=reg_late_drop alone), and fails on a second reg_ack for one rise of reg_req, a reg_ack while reg_req is low, a wrong read value or a counter cleared twice; the requester no longer starts a queued access over one in flight.

diff -ru a/tb/rxv_tb.sv b/tb/rxv_tb.sv
--- a/tb/rxv_tb.sv
+++ b/tb/rxv_tb.sv
@@ -170,6 +170,7 @@
   // CLOCK GENERATORS
   // Each clock starts at its own phase, picked so that no input change meets a sampling edge.
   real reg_phases[9] = '{2.137, 2.31, 2.483, 2.656, 2.829, 3.348, 3.694, 3.867, 4.04};
+  real reg_stretch = 0.0;    // added once to a low half of clk_reg, to move it to another phase
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -205,7 +206,8 @@
           clk_reg = 1;
           #(REG_PERIOD / 2.0);
           clk_reg = 0;
-          #(REG_PERIOD / 2.0);
+          #(REG_PERIOD / 2.0 + reg_stretch);
+          reg_stretch = 0.0;
         end
       end
     join_none
@@ -833,6 +835,9 @@
     bit        reset_seen;
     bit        drop_on_reset;
     realtime   request_time;
+    int        hold;            // clk_reg edges after the reg_ack cycle that still sample reg_req high
+    int        low_after;       // clk_reg cycles with reg_req low before the next request, 0 for a random gap
+    int        ack_edge;
   endclass
 
   reg_op   reg_ops[$];
@@ -842,6 +847,25 @@
   bit      reg_ack_last = 0;
   bit      reg_was_normal = 0;
   bit      reg_launch_wait = 0;
+  reg_op   reg_held;            // acknowledged, with reg_req still high
+  int      reg_hold_left = 0;
+  reg_op   reg_dropped;         // the last access whose reg_req fell
+  int      reg_drop_edge = 0;
+
+  // A requester on clk_reg that drops reg_req on time is still sampled high at one edge after the reg_ack cycle.
+  function automatic string drop_text(int hold);
+    if (hold == 0)
+      return "reg_req dropped within the reg_ack cycle";
+    if (hold == 1)
+      return "reg_req dropped on time";
+    return $sformatf("reg_req dropped %0d cycles late", hold - 1);
+  endfunction
+
+  function automatic string op_text(reg_op op);
+    if (op.write)
+      return $sformatf("write of %h, %s", op.addr, drop_text(op.hold));
+    return $sformatf("read of %h, %s", op.addr, drop_text(op.hold));
+  endfunction
 
   function automatic bit window_cycle(int slot, realtime low, realtime high);
     return history_epoch[slot] == core_epoch && history_time[slot] >= low && history_time[slot] <= high;
@@ -943,6 +967,9 @@
     automatic int phase = phase_of(reg_track);
     automatic bit core_normal = phase_of(core_track) == NORMAL;
 
+    if (core_edge < trace_cycles)
+      $display("TRACE reg %0d phase %0d req %b write %b addr %h ack %b rdata %h", reg_track.edge_count, phase, reg_req,
+               reg_write, reg_addr, reg_ack, reg_rdata);
     if (phase == NORMAL && !reg_was_normal)
       reg_release_time = $realtime;
     reg_was_normal = phase == NORMAL;
@@ -968,13 +995,35 @@
             else
               finish_write(reg_active);
             reg_active.done = 1;
+            reg_active.ack_edge = reg_track.edge_count;
             reg_accesses++;
-            reg_active = null;
-            reg_req = 0;
             reg_gap = rng_range(1, 3);
+            if (reg_active.hold > 0) begin
+              reg_held = reg_active;
+              reg_hold_left = reg_active.hold;
+            end
+            else begin
+              reg_req = 0;
+              reg_dropped = reg_active;
+              reg_drop_edge = reg_track.edge_count;
+              if (reg_active.low_after > 0)
+                reg_gap = reg_active.low_after + 1;
+            end
+            reg_active = null;
+          end
+          else if (reg_held != null)
+            fail($sformatf("second reg_ack for one rise of reg_req, %0d clk_reg cycles after the first (%s)",
+                           reg_track.edge_count - reg_held.ack_edge, op_text(reg_held)));
+          else if (phase == NORMAL) begin
+            // nested, since Verilator does not cut && short before a null handle
+            if (reg_dropped == null)
+              fail("reg_ack with no request");
+            else if (reg_dropped.hold > 0)
+              fail($sformatf("reg_ack after reg_req was low for %0d clk_reg cycles (%s)",
+                             reg_track.edge_count - reg_drop_edge, op_text(reg_dropped)));
+            else
+              fail("reg_ack with no request");
           end
-          else if (phase == NORMAL)
-            fail("reg_ack with no request");
         end
         else if (phase == NORMAL) begin
           if (reg_ack !== 1'b0)
@@ -1005,22 +1054,37 @@
       reg_req = 0;
       reg_gap = 1;
     end
+    if (reg_held != null) begin
+      if (reg_hold_left > 0)
+        reg_hold_left--;
+      else begin
+        reg_req = 0;
+        reg_dropped = reg_held;
+        reg_drop_edge = reg_track.edge_count;
+        reg_gap = reg_held.low_after > 0 ? reg_held.low_after + 1 : rng_range(1, 3);
+        reg_held = null;
+      end
+    end
     if (reg_gap > 0)
       reg_gap--;
-    // with reg_launch_wait, the request is first sampled at E0 + 2
-    if (reg_active == null && reg_gap == 0 && reg_ops.size() > 0
-        && (!reg_launch_wait || (!reg_track.in_reset && reg_track.release_edge > reg_track.reset_edge
-                                 && reg_track.edge_count + 1 >= reg_track.release_edge + 2))) begin
-      reg_active = reg_ops.pop_front();
-      reg_active.request_time = $realtime;
-      reg_launch_wait = 0;
-      reg_req = 1;
-      reg_write = reg_active.write;
-      reg_addr = reg_active.addr;
-      reg_wdata = reg_active.wdata;
-      reg_wait = 0;
+    // The port check is an if of its own. In one && chain with the rest, Verilator 5.046 left out reg_active == null, so a
+    // queued access could replace one in flight.
+    if (reg_active == null && reg_held == null) begin
+      // with reg_launch_wait, the request is first sampled at E0 + 2
+      if (reg_gap == 0 && reg_ops.size() > 0
+          && (!reg_launch_wait || (!reg_track.in_reset && reg_track.release_edge > reg_track.reset_edge
+                                   && reg_track.edge_count + 1 >= reg_track.release_edge + 2))) begin
+        reg_active = reg_ops.pop_front();
+        reg_active.request_time = $realtime;
+        reg_launch_wait = 0;
+        reg_req = 1;
+        reg_write = reg_active.write;
+        reg_addr = reg_active.addr;
+        reg_wdata = reg_active.wdata;
+        reg_wait = 0;
+      end
     end
-    if (reg_active == null) begin
+    if (reg_active == null && reg_held == null) begin
       reg_req = 0;
       reg_write = rng32();
       reg_addr = rng32();
@@ -1794,6 +1858,95 @@
     $display("- ECN_CE reads and clears under marked traffic checked");
   endtask
 
+  // REQUESTS HELD PAST REG_ACK
+  int late_accesses = 0;
+
+  // Moves clk_reg to a phase of reg_phases against clk_core by stretching one low half, with the port idle
+  task automatic set_reg_phase(int index, output real offset);
+    realtime next_rise;
+    @(posedge clk_reg);
+    next_rise = $realtime + REG_PERIOD;
+    offset = reg_phases[index] - (next_rise - REG_PERIOD * $floor(next_rise / REG_PERIOD));
+    if (offset < 0.0)
+      offset += REG_PERIOD;
+    reg_stretch = offset;
+    @(posedge clk_reg);
+    offset = $realtime - 0.5 - core_period * $floor(($realtime - 0.5) / core_period);
+  endtask
+
+  function automatic reg_op queue_held(bit write, bit [15:0] addr, int hold, int low_after = 0);
+    reg_op op = queue_reg(write, addr, write ? rng32() : 0);
+    op.hold = hold;
+    op.low_after = low_after;
+    late_accesses++;
+    return op;
+  endfunction
+
+  task automatic wait_reg_done(reg_op op);
+    while (!op.done)
+      @(negedge clk_reg);
+  endtask
+
+  // The port stays idle for longer than the acknowledge bound, so a late reg_ack shows.
+  task automatic wait_reg_quiet();
+    while (reg_active != null || reg_held != null || reg_ops.size() > 0)
+      @(negedge clk_reg);
+    repeat (16) @(negedge clk_reg);
+  endtask
+
+  // An access held late, first with the port idle after the drop, then with reg_req low for one cycle before a read of
+  // another register
+  task automatic late_drop_pair(bit write, bit [15:0] addr, bit [15:0] next_addr, int hold);
+    void'(queue_held(write, addr, hold));
+    wait_reg_quiet();
+    void'(queue_held(write, addr, hold, 1));
+    void'(queue_held(0, next_addr, 0));
+    wait_reg_quiet();
+  endtask
+
+  function automatic void send_pass();
+    void'(send(full_beat(valid_only(stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)], 20)), 0, V_PASS));
+  endfunction
+
+  // A clear of PASS held late must clear once, so the PASS verdicts after it are all counted.
+  task automatic late_clear(int hold);
+    bit [15:0] address = ADDR_COUNTER0 + 4 * counter_of(V_PASS);
+    reg_op     clear;
+    bit [31:0] value;
+    int        packets = 120;
+    bit        streaming;
+
+    // one verdict a cycle from just after the reg_ack, an exact count
+    drain();
+    clear = queue_held(1, address, hold);
+    wait_reg_done(clear);
+    for (int i = 0; i < packets; i++)
+      send_pass();
+    drain();
+    wait_reg_quiet();
+    reg_access(0, address, 0, value);
+    if (value != packets)
+      fail($sformatf("COUNTER 1 reads %0d after a clear and %0d PASS verdicts", value, packets));
+
+    // one verdict a cycle from before the request to after the read, held to the model
+    streaming = 1;
+    fork
+      while (streaming) begin
+        send_pass();
+        wait_room(8);
+      end
+      begin
+        wait_core(20);
+        void'(queue_held(1, address, hold));
+        wait_reg_quiet();
+        reg_read(address);
+        streaming = 0;
+      end
+    join
+    drain();
+    reg_read(address);
+  endtask
+
   // TESTS
   task automatic test_workload();
     int packets = 6000;
@@ -2854,6 +3007,42 @@
     drain();
   endtask
 
+  task automatic test_reg_late_drop();
+    bit [15:0] packets_counter = ADDR_COUNTER0 + 4 * C_PACKETS;
+    bit [15:0] pass_counter = ADDR_COUNTER0 + 4 * counter_of(V_PASS);
+
+    ready_mode = READY_HIGH;
+    setup_traffic_qps(6, 0);
+    wait_loads();
+    bubble_percent = 10;
+    random_traffic(100, 20, 200);
+    drain();
+
+    // fresh QPs, since the random traffic can leave a message open
+    bubble_percent = 0;
+    idle_beat_percent = 0;
+    setup_traffic_qps(6, 0);
+    wait_loads();
+
+    // every phase of clk_reg that the bench uses, the seed's own first
+    for (int step = 0; step < 9; step++) begin
+      real offset;
+      set_reg_phase((seed + step) % 9, offset);
+      // drops within the reg_ack cycle, on time and one cycle late are controls
+      for (int hold = 0; hold <= 7; hold++) begin
+        case_label = $sformatf("clk_reg %0.3f ns after clk_core, %s", offset, drop_text(hold));
+        late_drop_pair(0, ADDR_ID, ADDR_PARAMS, hold);
+        late_drop_pair(0, ADDR_PARAMS, ADDR_STATUS, hold);
+        late_drop_pair(0, ADDR_STATUS, packets_counter, hold);
+        late_drop_pair(0, packets_counter, ADDR_ID, hold);
+        late_drop_pair(1, pass_counter, ADDR_PARAMS, hold);
+        late_clear(hold);
+      end
+    end
+    case_label = "";
+    $display("- late drops checked: %0d accesses, reg_req dropped up to 6 cycles late, at 9 clk_reg phases", late_accesses);
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     for (int i = 0; i < HISTORY; i++) begin
@@ -2879,10 +3068,14 @@
       "b2b":       test_b2b();
       "loads":     test_loads();
       "queue":     test_queue();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_reg_late_drop();
+      end
       "reset":     test_reset();
       "reset_min": test_reset_min();
       "random":    test_random();
+      "reg_late_drop": test_reg_late_drop();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     bubble_percent = 0;
