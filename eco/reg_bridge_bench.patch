Register bridge testbench (release 1.2 on). The registers run goes on to drop reg_req on time and 1 to 6 clk_reg cycles late after reads and counter clears, at each clk_reg phase of the bench (test_reg_late_drop, also +test=reg_late_drop alone). The reset run goes on to hold reg_req 4 to 40 clk_reg cycles past reg_ack through a 20 ns reset of either domain that begins 2 to 5 cycles after it, with a PARAMS read after an ID read held through a core reset and an access in flight at the reset as a control. It then lets go of a read or a counter clear in flight at the first or second clk_reg edge that samples a reset of either domain low, and raises a read of ID or a counter clear 0 to 3 cycles later, which must be served once after the reset (test_reg_reset_held, also +test=reg_reset_held alone). Both parts fail on a second reg_ack for one rise of reg_req, a reg_ack while reg_req is low other than the late acknowledge of an abandoned access in the three edges after a reset begins, a missing reg_ack, a wrong read value or a counter cleared twice. The requester no longer starts a queued access over one in flight.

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
@@ -833,6 +835,14 @@
     bit        reset_seen;
     bit        drop_on_reset;
     realtime   request_time;
+    int        hold;            // clk_reg edges after the reg_ack cycle that still sample reg_req high
+    int        low_after;       // clk_reg cycles with reg_req low before the next request, 0 for a random gap
+    int        ack_edge;
+    int        launch_edge;     // clk_reg edge before the one that first samples reg_req high
+    bit        rose_in_reset;   // reg_req rose while a reset held the register port
+    int        reset_drop;      // drop reg_req at this edge of a reset begun in flight, 1 for the first, 0 to hold it
+    bit        abandoned;
+    reg_op     follow;          // raised once this access ends in a reset
   endclass
 
   reg_op   reg_ops[$];
@@ -842,6 +852,38 @@
   bit      reg_ack_last = 0;
   bit      reg_was_normal = 0;
   bit      reg_launch_wait = 0;
+  reg_op   reg_held;            // acknowledged, with reg_req still high
+  int      reg_hold_left = 0;
+  reg_op   reg_dropped;         // the last access whose reg_req fell
+  int      reg_drop_edge = 0;
+  reg_op   reg_abandoned;       // let go in a reset, and not yet acknowledged
+  int      reg_abandon_edge = 0;
+  int      stale_acks = 0;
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
+
+  // First clk_reg edge after the given one that samples either reset low, 0 for none
+  function automatic int reset_edge_since(int edge_number);
+    int first = 0;
+    if (reg_track.reset_edge > edge_number)
+      first = reg_track.reset_edge;
+    if (core_in_reg_track.reset_edge > edge_number && (first == 0 || core_in_reg_track.reset_edge < first))
+      first = core_in_reg_track.reset_edge;
+    return first;
+  endfunction
 
   function automatic bit window_cycle(int slot, realtime low, realtime high);
     return history_epoch[slot] == core_epoch && history_time[slot] >= low && history_time[slot] <= high;
@@ -939,10 +981,34 @@
     end
   endfunction
 
+  // Drops reg_req of the access in flight at a reset, which is then abandoned
+  function automatic void let_go(int gap);
+    reg_active.done = 1;
+    reg_active.abandoned = 1;
+    if (reg_active.write)
+      finish_write(reg_active);
+    reg_abandoned = reg_active;
+    reg_abandon_edge = reset_edge_since(reg_active.launch_edge);
+    reg_dropped = reg_active;
+    reg_drop_edge = reg_track.edge_count;
+    if (reg_active.follow != null)
+      reg_ops.push_front(reg_active.follow);
+    reg_active = null;
+    reg_req = 0;
+    reg_gap = gap;
+  endfunction
+
   always @(negedge clk_reg) begin
     automatic int phase = phase_of(reg_track);
     automatic bit core_normal = phase_of(core_track) == NORMAL;
+    automatic bit both_normal = phase == NORMAL && phase_of(core_in_reg_track) == NORMAL;
+    automatic bit waiting = 0;
 
+    if (reg_active != null)
+      waiting = reg_active.rose_in_reset && !both_normal;
+    if (core_edge < trace_cycles)
+      $display("TRACE reg %0d phase %0d req %b write %b addr %h ack %b rdata %h", reg_track.edge_count, phase, reg_req,
+               reg_write, reg_addr, reg_ack, reg_rdata);
     if (phase == NORMAL && !reg_was_normal)
       reg_release_time = $realtime;
     reg_was_normal = phase == NORMAL;
@@ -961,20 +1027,56 @@
         if (reg_ack === 1'b1) begin
           if (phase == NORMAL && reg_ack_last)
             fail("reg_ack high for more than one clk_reg cycle");
-          if (reg_active != null && reg_req === 1'b1) begin
+          // a request that rose in a reset is answered only once both domains are out of it
+          if (reg_active != null && reg_req === 1'b1 && !waiting) begin
             reg_active.rdata = reg_rdata;
             if (!reg_active.write)
               check_read(reg_active);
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
+              if (reg_active.follow != null && reset_edge_since(reg_active.launch_edge) > 0)
+                reg_ops.push_front(reg_active.follow);
+            end
+            reg_active = null;
+          end
+          // outputs are free for three edges from the first that samples a reset low
+          else if (reg_abandoned != null && reg_track.edge_count <= reg_abandon_edge + 2) begin
+            reg_abandoned = null;
+            stale_acks++;
+          end
+          else if (reg_held != null)
+            fail($sformatf("second reg_ack for one rise of reg_req, %0d clk_reg cycles after the first (%s)",
+                           reg_track.edge_count - reg_held.ack_edge, op_text(reg_held)));
+          else if (waiting)
+            fail($sformatf("reg_ack before both domains left the reset, to a request that rose in it (%s)",
+                           op_text(reg_active)));
+          else if (phase == NORMAL) begin
+            // nested, since Verilator does not cut && short before a null handle
+            if (reg_dropped == null)
+              fail("reg_ack with no request");
+            else if (reg_dropped.abandoned)
+              fail($sformatf("reg_ack %0d clk_reg edges into a reset, to a request let go in it (%s)",
+                             reg_track.edge_count - reg_abandon_edge, op_text(reg_dropped)));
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
@@ -987,7 +1089,7 @@
     reg_ack_last = reg_ack === 1'b1;
 
     // acknowledge time limit
-    if (reg_active != null && phase == NORMAL && core_normal) begin
+    if (reg_active != null && both_normal && core_normal) begin
       reg_wait++;
       if (reg_wait > 12)
         fail($sformatf("no reg_ack within 12 clk_reg cycles of a request to %h", reg_active.addr));
@@ -997,30 +1099,46 @@
 
     // requester
     if (reg_active != null && reg_active.drop_on_reset
-        && (phase != NORMAL || phase_of(core_in_reg_track) == RESETVAL)) begin
-      reg_active.done = 1;
-      if (reg_active.write)
-        finish_write(reg_active);
-      reg_active = null;
-      reg_req = 0;
-      reg_gap = 1;
+        && (phase != NORMAL || phase_of(core_in_reg_track) == RESETVAL))
+      let_go(1);
+    if (reg_active != null) begin
+      automatic int low_edge = reset_edge_since(reg_active.launch_edge);
+      if (reg_active.reset_drop > 0 && low_edge > 0 && reg_track.edge_count >= low_edge + reg_active.reset_drop - 1)
+        let_go(reg_active.low_after + 1);
+    end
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
     end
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
+        reg_active.launch_edge = reg_track.edge_count;
+        reg_active.rose_in_reset = !both_normal;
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
@@ -1794,6 +1912,283 @@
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
+  // REQUESTS HELD THROUGH A RESET
+  int reset_cases = 0;
+
+  function automatic string domain_text(bit core_domain);
+    return core_domain ? "core reset" : "register reset";
+  endfunction
+
+  // The reset begins in the clk_reg cycle that starts the given number of edges after the reg_ack cycle.
+  task automatic reset_after_ack(reg_op op, bit core_domain, int cycles);
+    while (!op.done || reg_track.edge_count < op.ack_edge + cycles - 1)
+      @(negedge clk_reg);
+    if (core_domain) begin
+      @(posedge clk_reg);
+      core_reset_pulse(20.0);
+    end
+    else begin
+      set_reg_reset(0);
+      #20;
+      rst_reg_n = 1;
+    end
+    reset_cases++;
+  endtask
+
+  task automatic held_read_reset(bit core_domain, int cycles);
+    reg_op read = queue_held(0, ADDR_ID, 40);
+    reset_after_ack(read, core_domain, cycles);
+    wait_reg_quiet();
+  endtask
+
+  // A clear held through a register reset must act once, so every PASS verdict after its reg_ack is counted.
+  task automatic held_clear_register_reset(int cycles);
+    bit [15:0] address = ADDR_COUNTER0 + 4 * counter_of(V_PASS);
+    int        packets = 250;
+    reg_op     clear;
+    bit [31:0] value;
+
+    drain();
+    clear = queue_held(1, address, 40);
+    wait_reg_done(clear);
+    for (int i = 0; i < packets; i++)
+      send_pass();
+    reset_after_ack(clear, 0, cycles);
+    wait_reg_quiet();
+    drain();
+    reg_access(0, address, 0, value);
+    if (value != packets)
+      fail($sformatf("COUNTER 1 reads %0d after a held clear and %0d PASS verdicts", value, packets));
+  endtask
+
+  // A core reset clears the counters and makes every QP invalid, so no PASS verdict could follow it soon enough to
+  // show a second clear. PACKETS counts whatever the verdict, so it stands in, with packets arriving from the first
+  // cycle after the reset. Every packet that ends after the reset must stay counted.
+  task automatic held_clear_core_reset(int cycles);
+    bit [15:0] address = ADDR_COUNTER0 + 4 * C_PACKETS;
+    int        packets = 300;
+    reg_op     clear;
+    bit [31:0] value;
+
+    drain();
+    clear = queue_held(1, address, 40);
+    wait_reg_done(clear);
+    for (int i = 0; i < packets; i++)
+      void'(send(full_beat(valid_only(stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)], 20)), 0));
+    reset_after_ack(clear, 1, cycles);
+    wait_reg_quiet();
+    drain();
+    if (counter_now[C_PACKETS] < packets / 2)
+      fail($sformatf("bench stimulus: only %0d packets ended after the core reset", counter_now[C_PACKETS]));
+    reg_access(0, address, 0, value);
+    if (value != counter_now[C_PACKETS])
+      fail($sformatf("COUNTER 0 reads %0d after a held clear and %0d packets after the core reset", value,
+                     counter_now[C_PACKETS]));
+
+    // every QP is invalid after the reset
+    setup_traffic_qps(6, 0);
+    wait_loads();
+  endtask
+
+  // Control: an access in flight when the reset begins is served once after it, and is then held past its reg_ack.
+  task automatic held_in_flight(bit core_domain, bit write, bit [15:0] address);
+    reg_op op = queue_held(write, address, 40);
+    while (reg_active != op || $realtime < op.request_time + REG_PERIOD - 1.0)
+      @(negedge clk_reg);
+    if (core_domain)
+      core_reset_pulse(20.0);
+    else begin
+      set_reg_reset(0);
+      #20;
+      rst_reg_n = 1;
+    end
+    reset_cases++;
+    wait_reg_quiet();
+    if (!op.reset_seen)
+      fail("bench stimulus: the access was acknowledged before the reset began");
+    if (write)
+      reg_read(address);
+  endtask
+
+  // A second reg_ack of the ID read, taken as the answer to the PARAMS read, gives the ID value.
+  task automatic held_read_then_params(int hold, int cycles);
+    bit [31:0] expected = (32'd512 << 16) | depth;
+    reg_op     read = queue_held(0, ADDR_ID, hold, 1);
+    reg_op     params = queue_reg(0, ADDR_PARAMS);
+
+    reset_after_ack(read, 1, cycles);
+    wait_reg_quiet();
+    if (params.rdata != expected)
+      fail($sformatf("PARAMS reads %h, expected %h", params.rdata, expected));
+  endtask
+
+  // REQUESTS RAISED DURING A RESET
+  int raised_cases = 0;
+  int answered_in_reset = 0;
+
+  function automatic string access_text(bit write);
+    if (write)
+      return "clear";
+    return "read";
+  endfunction
+
+  // A read of PARAMS or a clear of counter 1 is in flight when the reset begins. The requester lets go of it at the
+  // first or second edge that samples the reset low, and raises a read of ID or a clear of counter 0 after reg_req has
+  // been low at the given number of edges. in_flight is 0 when the first access was answered before the reset began.
+  task automatic raise_in_reset(bit core_domain, bit write, int offset, int drop, int low, output bit in_flight);
+    bit [15:0] packets_counter = ADDR_COUNTER0 + 4 * C_PACKETS;
+    int        packets = 100;
+    reg_op     first = queue_reg(write, write ? ADDR_COUNTER0 + 4 * counter_of(V_PASS) : ADDR_PARAMS, rng32());
+    reg_op     next = new();
+    int        reset_edge;
+    bit [31:0] value;
+
+    next.write = write;
+    next.addr = write ? packets_counter : ADDR_ID;
+    next.wdata = rng32();
+    next.hold = 6;
+    first.reset_drop = drop;
+    first.low_after = low;
+    first.follow = next;
+
+    // The reset is first sampled low offset edges after the request. The requester may launch on the falling edge that
+    // this task runs in, or on the next, so each check waits 0.1 ns past the edge.
+    #0.1;
+    while (reg_active != first) begin
+      @(negedge clk_reg);
+      #0.1;
+    end
+    while (reg_track.edge_count < first.launch_edge + offset - 1)
+      @(negedge clk_reg);
+    if (core_domain) begin
+      @(posedge clk_reg);
+      core_reset_pulse(20.0);
+    end
+    else begin
+      set_reg_reset(0);
+      #20;
+      rst_reg_n = 1;
+    end
+    reset_edge = reset_edge_since(first.launch_edge);
+    if (reset_edge != first.launch_edge + offset + 1)
+      fail($sformatf("bench stimulus: the reset began %0d edges after the request", reset_edge - first.launch_edge - 1));
+    while (!first.done)
+      @(negedge clk_reg);
+    in_flight = first.abandoned || first.ack_edge >= reset_edge;
+    if (!in_flight) begin
+      wait_reg_quiet();
+      return;
+    end
+    if (!first.abandoned)
+      answered_in_reset++;
+
+    // the new request, then a clear counted exactly over the packets after its reg_ack
+    while (!next.done)
+      @(negedge clk_reg);
+    if (!next.rose_in_reset)
+      fail("bench stimulus: the new request rose after the reset had ended");
+    if (write)
+      for (int i = 0; i < packets; i++)
+        void'(send(full_beat(valid_only(stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)], 20)), 0));
+    wait_reg_quiet();
+    raised_cases++;
+    if (write) begin
+      drain();
+      reg_access(0, packets_counter, 0, value);
+      if (value != packets)
+        fail($sformatf("COUNTER 0 reads %0d after a clear raised during the reset and %0d packets", value, packets));
+    end
+  endtask
+
   // TESTS
   task automatic test_workload();
     int packets = 6000;
@@ -2854,6 +3249,110 @@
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
+  task automatic test_reg_reset_held();
+    real offset;
+    int  stale_start;
+
+    ready_mode = READY_HIGH;
+    bubble_percent = 0;
+    idle_beat_percent = 0;
+    load_gap_percent = 0;
+    drain();
+    setup_traffic_qps(6, 0);
+    wait_loads();
+
+    // a read and a clear acknowledged before the reset, held 40 cycles past reg_ack
+    for (int cycles = 2; cycles <= 5; cycles++) begin
+      set_reg_phase((seed + cycles) % 9, offset);
+      for (int core_domain = 0; core_domain < 2; core_domain++) begin
+        case_label = $sformatf("clk_reg %0.3f ns after clk_core, %s %0d clk_reg cycles after reg_ack", offset,
+                               domain_text(core_domain), cycles);
+        held_read_reset(core_domain, cycles);
+        if (core_domain)
+          held_clear_core_reset(cycles);
+        else
+          held_clear_register_reset(cycles);
+      end
+    end
+
+    // controls
+    for (int core_domain = 0; core_domain < 2; core_domain++) begin
+      case_label = $sformatf("%s with the access in flight", domain_text(core_domain));
+      held_in_flight(core_domain, 0, ADDR_ID);
+      held_in_flight(core_domain, 1, ADDR_COUNTER0 + 4 * counter_of(V_PASS));
+    end
+
+    // an ID read held 4 to 24 cycles through a core reset, then a PARAMS read after one low cycle
+    for (int hold = 4; hold <= 24; hold++) begin
+      set_reg_phase((seed + hold) % 9, offset);
+      for (int cycles = 2; cycles <= 5; cycles++) begin
+        case_label = $sformatf("clk_reg %0.3f ns after clk_core, core reset %0d clk_reg cycles after reg_ack, %s", offset,
+                               cycles, drop_text(hold));
+        held_read_then_params(hold, cycles);
+      end
+    end
+
+    // a read or a clear let go in a reset, and a new request raised before the reset ends
+    stale_start = stale_acks;
+    for (int core_domain = 0; core_domain < 2; core_domain++)
+      for (int write = 0; write < 2; write++) begin
+        set_reg_phase((seed + 2 * core_domain + write) % 9, offset);
+        for (int drop = 1; drop <= 2; drop++)
+          for (int later = 0; later <= 3; later++)
+            for (int reset_offset = 1; reset_offset <= 8; reset_offset++) begin
+              bit in_flight;
+              case_label = {$sformatf("clk_reg %0.3f ns after clk_core, %s %0d edges into a %s, ", offset,
+                                      domain_text(core_domain), reset_offset, access_text(write)),
+                            $sformatf("reg_req let go at reset edge %0d and raised again %0d cycles later", drop, later)};
+              raise_in_reset(core_domain, write, reset_offset, drop, later + 1, in_flight);
+              // the first access was answered before the reset
+              if (!in_flight)
+                break;
+            end
+      end
+    case_label = "";
+    $display("- requests held through resets checked: %0d resets, reg_req held 4 to 40 cycles past reg_ack",
+             reset_cases);
+    $display("- requests raised during resets checked: %0d cases, %0d answered in the reset, %0d stale reg_ack",
+             raised_cases, answered_in_reset, stale_acks - stale_start);
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     for (int i = 0; i < HISTORY; i++) begin
@@ -2879,10 +3378,18 @@
       "b2b":       test_b2b();
       "loads":     test_loads();
       "queue":     test_queue();
-      "registers": test_registers();
-      "reset":     test_reset();
+      "registers": begin
+        test_registers();
+        test_reg_late_drop();
+      end
+      "reset": begin
+        test_reset();
+        test_reg_reset_held();
+      end
       "reset_min": test_reset_min();
       "random":    test_random();
+      "reg_late_drop": test_reg_late_drop();
+      "reg_reset_held": test_reg_reset_held();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     bubble_percent = 0;
