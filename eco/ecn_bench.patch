Release 1.1 testbench: the reference model predicts descriptor bit 89 (ecn_ce) and event counter 16 (ECN_CE, 0x0140), and the checker, b2b and registers runs gain phases for the mark on every verdict, through the forwarding bypass, across segments, and against clears and unmapped neighbours.

diff --git a/tb/rxv_ref_pkg.sv b/tb/rxv_ref_pkg.sv
index 8f84b5a..e8b2eaf 100644
--- a/tb/rxv_ref_pkg.sv
+++ b/tb/rxv_ref_pkg.sv
@@ -20,6 +20,8 @@ package rxv_ref_pkg;
   localparam int C_CONTEXT_LOADS   = 13;
   localparam int C_DESCRIPTORS     = 14;
   localparam int C_ORPHAN_ENDS     = 15;
+  localparam int C_ECN_CE          = 16;
+  localparam int COUNTERS          = 17;
 
   // OPCODES
   localparam bit [7:0] SEND_FIRST     = 8'h00;
@@ -46,6 +48,7 @@ package rxv_ref_pkg;
   localparam bit [15:0] ADDR_PARAMS   = 16'h0004;
   localparam bit [15:0] ADDR_STATUS   = 16'h0008;
   localparam bit [15:0] ADDR_COUNTER0 = 16'h0100;
+  localparam bit [15:0] ADDR_ECN_CE   = 16'h0140;
   localparam bit [31:0] ID_VALUE      = 32'h5258_5601;
 
   typedef bit [7:0] byte_q_t[$];
@@ -255,6 +258,7 @@ package rxv_ref_pkg;
     bit [3:0]  tver;
     bit        bad_icrc;
     int        cut;           // keep only this many bytes, 0 for all
+    int        ecn;           // bits 1:0 of byte 1, -1 to leave the byte random
   } packet_t;
 
   function automatic packet_t packet_default(bit [7:0] opcode, bit [23:0] qp, bit [23:0] psn, int payload);
@@ -277,6 +281,7 @@ package rxv_ref_pkg;
     p.tver        = 0;
     p.bad_icrc    = 0;
     p.cut         = 0;
+    p.ecn         = -1;
     return p;
   endfunction
 
@@ -296,6 +301,9 @@ package rxv_ref_pkg;
 
     // IPV4
     b[0] = p.version;
+    // Byte 1 keeps its random value unless ecn is set, which marks about one packet in four CE.
+    if (p.ecn >= 0)
+      b[1][1:0] = p.ecn;
     b[2] = total[15:8];
     b[3] = total[7:0];
     b[6] = p.fragment[15:8];
@@ -358,6 +366,7 @@ package rxv_ref_pkg;
     bit [31:0] rkey;
     bit [31:0] dma_len;
     int        payload;
+    bit        ecn_ce;
   } info_t;
 
   // The parser reads every field from the bytes alone, whatever the builder meant.
@@ -374,6 +383,7 @@ package rxv_ref_pkg;
       return info;
 
     info.opcode    = b[28];
+    info.ecn_ce    = b[1][1:0] == 2'b11;
     info.qp        = {b[33], b[34], b[35]};
     info.psn       = {b[37], b[38], b[39]};
     info.solicited = b[29][7];
@@ -433,13 +443,14 @@ package rxv_ref_pkg;
     d[84]    = p.ack_req;
     d[85]    = p.has_imm;
     d[88:86] = old_state.mtu_code;
+    d[89]    = p.ecn_ce;
     return d;
   endfunction
 
   function automatic string descriptor_text(bit [95:0] d);
-    return $sformatf("verdict %s opcode %h psn %h qp %0d msn %h payload %0d nak_was %0d se %0d ack %0d imm %0d mtu %0d spare %h",
+    return $sformatf("verdict %s opcode %h psn %h qp %0d msn %h payload %0d nak_was %0d se %0d ack %0d imm %0d mtu %0d ce %0d spare %h",
                      verdict_name(d[3:0]), d[11:4], d[35:12], d[44:36], d[68:45], d[81:69], d[82], d[83], d[84],
-                     d[85], d[88:86], d[95:89]);
+                     d[85], d[88:86], d[89], d[95:90]);
   endfunction
 
   function automatic bit order_ok(bit [7:0] opcode, bit [1:0] state);
@@ -669,6 +680,7 @@ package rxv_ref_pkg;
     int        intent_msn[int];
     int        intent_psn[int];
     int        intent_nak[int];
+    int        intent_ce[int];
     int        next_tag = 1;
     context_t  gen_context[512];
     bit [23:0] gen_psn[512];
diff --git a/tb/rxv_tb.sv b/tb/rxv_tb.sv
index 554ddbd..c40a0f8 100644
--- a/tb/rxv_tb.sv
+++ b/tb/rxv_tb.sv
@@ -70,8 +70,10 @@ module rxv_tb;
   bit    access_required = 0;      // +macro_access: the build must carry the macro probes
 
   int total_descriptors = 0;
+  int ce_descriptors = 0;
   int reg_accesses = 0;
   int verdict_seen[11];
+  int marked_seen[11] = '{default: 0};  // verdicts of packets that arrive marked CE
 
   function automatic string verdict_summary();
     string text = "";
@@ -80,6 +82,13 @@ module rxv_tb;
     return text;
   endfunction
 
+  function automatic string marked_summary();
+    string text = "";
+    for (int v = 0; v < 11; v++)
+      text = {text, $sformatf(" %s %0d", verdict_name(v), marked_seen[v])};
+    return $sformatf("%s, descriptors %0d", text, ce_descriptors);
+  endfunction
+
   string case_label = "";
 
   function automatic void fail(string message);
@@ -130,6 +139,7 @@ module rxv_tb;
     $display("packets judged %0d, descriptors %0d, loads accepted %0d, register accesses %0d, core cycles %0d",
              stat_cycle.size(), total_descriptors, loads_accepted, reg_accesses, core_edge);
     $display("verdicts %s", verdict_summary());
+    $display("- marked CE:%s", marked_summary());
     $display("FIGURE latency_cycles %0d", max_latency);
     if (test_name == "workload")
       report_throughput();
@@ -297,11 +307,11 @@ module rxv_tb;
 
   // COUNTERS AND HISTORY
   localparam int HISTORY = 4096;
-  bit [31:0] counter_now[16];
-  bit [31:0] counter_base[16][$];
+  bit [31:0] counter_now[COUNTERS];
+  bit [31:0] counter_base[COUNTERS][$];
   realtime   history_time[HISTORY];
   int        history_epoch[HISTORY];
-  bit [31:0] history_counter[HISTORY][16];
+  bit [31:0] history_counter[HISTORY][COUNTERS];
   bit [31:0] history_status[HISTORY];
   int        core_epoch = 0;
   int        history_last = 0;
@@ -357,7 +367,7 @@ module rxv_tb;
     tx_hold_known = 0;
     header_banks_last = 0;
     core_epoch++;
-    for (int i = 0; i < 16; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       counter_now[i] = 0;
       counter_base[i].delete();
       counter_base[i].push_back(0);
@@ -442,6 +452,8 @@ module rxv_tb;
 
     count_event(counter_of(verdict));
     verdict_seen[verdict]++;
+    if (record.bytes[1][1:0] == 2'b11)
+      marked_seen[verdict]++;
     entry.options = 0;
     foreach (matched[i]) begin
       if (matched[i].push) begin
@@ -456,6 +468,13 @@ module rxv_tb;
       descriptors.push_back(entry);
       total_descriptors++;
       count_event(C_DESCRIPTORS);
+      if (entry.option0[89]) begin
+        count_event(C_ECN_CE);
+        ce_descriptors++;
+      end
+      if (stim.intent_ce.exists(record.tag) && entry.option0[89] != stim.intent_ce[record.tag])
+        fail($sformatf("bench model gives ecn_ce %0d where the case intends %0d (tag %0d)", entry.option0[89],
+                       stim.intent_ce[record.tag], record.tag));
       if (stim.intent_msn.exists(record.tag) && entry.option0[68:45] != stim.intent_msn[record.tag])
         fail($sformatf("bench model gives MSN %h where the case intends %h (tag %0d)", entry.option0[68:45],
                        stim.intent_msn[record.tag], record.tag));
@@ -771,7 +790,7 @@ module rxv_tb;
     history_last = cycle;
     history_time[slot] = $realtime;
     history_epoch[slot] = core_epoch;
-    for (int i = 0; i < 16; i++)
+    for (int i = 0; i < COUNTERS; i++)
       history_counter[slot][i] = counter_now[i];
     history_status[slot] = (held_qp >= 0 ? 1 : 0) | (descriptors.size() << 8);
   endfunction
@@ -874,7 +893,7 @@ module rxv_tb;
         fail($sformatf("STATUS reads %h, no cycle of the access window had that value (%0d cycles, now %h)",
                        value, slots.size(), history_status[history_last % HISTORY]));
     end
-    else if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 64 && op.addr[1:0] == 0) begin
+    else if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 4 * COUNTERS && op.addr[1:0] == 0) begin
       int index = (op.addr - ADDR_COUNTER0) / 4;
       bit [31:0] kept[$];
       // No cycle is fixed for counting a truncation, so its window opens a beat time earlier.
@@ -901,7 +920,7 @@ module rxv_tb;
     int slots[$];
     if (op.rdata != 0)
       fail($sformatf("write to %h acknowledged with reg_rdata %h", op.addr, op.rdata));
-    if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 64 && op.addr[1:0] == 0) begin
+    if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 4 * COUNTERS && op.addr[1:0] == 0) begin
       int index = (op.addr - ADDR_COUNTER0) / 4;
       bit [31:0] bases[$];
       access_window(op, slots);
@@ -1166,7 +1185,7 @@ module rxv_tb;
 
   // END OF RUN CHECKS
   task automatic read_all_counters();
-    for (int i = 0; i < 16; i++)
+    for (int i = 0; i < COUNTERS; i++)
       reg_read(ADDR_COUNTER0 + 4 * i);
   endtask
 
@@ -1520,6 +1539,261 @@ module rxv_tb;
     case_done($sformatf(" with depth %0d", depth));
   endtask
 
+  // ECN CE MARKS
+  int ecn_intended = 0;      // CE descriptors that the running phase intends
+
+  function automatic bit pushes_descriptor(int verdict);
+    return verdict inside {V_PASS, V_DUPLICATE, V_GAP, V_OPCODE_ORDER, V_INVALID_REQUEST, V_ACCESS};
+  endfunction
+
+  // An unmarked packet carries Not-ECT, ECT(1) or ECT(0).
+  function automatic int send_ecn(packet_t p, bit ce, int align = -1, int verdict = V_NONE);
+    int tag;
+    p.ecn = ce ? 3 : rng_range(0, 2);
+    tag = send(p, align, verdict);
+    if (pushes_descriptor(verdict)) begin
+      stim.intent_ce[tag] = ce;
+      ecn_intended += ce;
+    end
+    return tag;
+  endfunction
+
+  function automatic packet_t full_beat(packet_t p);
+    p.pad = 0;
+    p.payload = 64 - header_bytes(p.opcode) - 4;
+    if (op_has_reth(p.opcode))
+      p.dma_len = p.payload;
+    return p;
+  endfunction
+
+  task automatic ecn_count_begin();
+    drain();
+    reg_write_to(ADDR_ECN_CE, rng32());
+    ecn_intended = 0;
+  endtask
+
+  // The read is held to the phase's own count as well as to the model.
+  task automatic ecn_count_check(string phase);
+    bit [31:0] value;
+    drain();
+    reg_access(0, ADDR_ECN_CE, 0, value);
+    if (value != ecn_intended)
+      fail($sformatf("%s: ECN_CE reads %0d, the phase pushed %0d marked descriptors", phase, value, ecn_intended));
+    reg_read(ADDR_COUNTER0 + 4 * C_DESCRIPTORS);
+    $display("- %s checked, %0d marked descriptors", phase, ecn_intended);
+  endtask
+
+  // Each verdict with and without the mark, from either segment
+  task automatic ecn_verdicts();
+    context_t  c;
+    packet_t   p;
+    bit [23:0] psn = 24'h000100;
+    int        turn;
+    byte_q_t   b;
+    int        tag;
+
+    ready_mode = READY_HIGH;
+    bubble_percent = 0;
+    idle_beat_percent = 0;
+    c = case_context(psn);
+    c.rkey = 32'h0ECE_0021;
+    c.base = 48'h0000_0040_0000;
+    c.length = 32'h0001_0000;
+    c.rights = 3'b011;
+    queue_load(21, c);
+    c = case_context(0);
+    c.valid = 0;
+    queue_load(22, c);
+    wait_loads();
+    ecn_count_begin();
+
+    for (int round = 0; round < 4; round++) begin
+      int align = round / 2;
+      // the mark alternates from packet to packet, and starts the other way in the next round
+      turn = 0;
+      p = packet_default(SEND_ONLY, 21, psn, 16);
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_PASS));
+      psn++;
+      p.psn = psn - 1;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_DUPLICATE));
+      p.psn = psn + 2;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_GAP));
+      p = packet_default(SEND_MIDDLE, 21, psn, 256);
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_OPCODE_ORDER));
+      p = packet_default(SEND_ONLY, 21, psn, 257);
+      p.pad = 3;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_INVALID_REQUEST));
+      p = packet_default(WRITE_ONLY, 21, psn, 16);
+      p.rkey = ~c.rkey;
+      p.va = 48'h0000_0040_0000;
+      p.dma_len = 16;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_ACCESS));
+
+      // verdicts that push nothing
+      p = packet_default(SEND_ONLY, 21, psn, 16);
+      p.bad_icrc = 1;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_ICRC));
+      p = packet_default(SEND_ONLY, 21, psn, 16);
+      p.tver = 1;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_MALFORMED));
+      p = packet_default(SEND_ONLY, 21, psn, 16);
+      p.total_delta = 32'h8000;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_MALFORMED));
+      p = packet_default(SEND_ONLY, 24'h00_0200 | 21, psn, 16);
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_INVALID_QP));
+      p = packet_default(SEND_ONLY, 22, psn, 16);
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_INVALID_QP));
+
+      p = packet_default(WRITE_ONLY, 21, psn, 16);
+      p.rkey = 32'h0ECE_0021;
+      p.va = 48'h0000_0040_0000;
+      p.dma_len = 16;
+      void'(send_ecn(p, (turn++ + round) % 2, align, V_PASS));
+      psn++;
+
+      // marked after the sender computed the ICRC, which masks byte 1
+      p = packet_default(SEND_ONLY_IMM, 21, psn, 24);
+      p.ecn = 2;
+      b = build_packet(p);
+      b[1][1:0] = 2'b11;
+      tag = next_tag_value();
+      stim.intent_verdict[tag] = V_PASS;
+      stim.intent_ce[tag] = 1;
+      ecn_intended++;
+      push_bytes(b, tag, align, 0, -1);
+      psn++;
+
+      // a marked packet that a start truncates, and an orphan end
+      p = packet_default(SEND_ONLY, 21, psn, 100);
+      p.ecn = 3;
+      push_bytes(build_packet(p), next_tag_value(), align, 2, -1);
+      push_orphan();
+    end
+
+    // a full queue: marked packets that get NO_SPACE push nothing
+    drain();
+    ready_mode = READY_LOW;
+    for (int i = 0; i < depth + 4; i++) begin
+      p = packet_default(SEND_ONLY, 21, psn, 16);
+      void'(send_ecn(p, i % 3 != 1, i % 2, i < depth ? V_PASS : V_NO_SPACE));
+      if (i < depth)
+        psn++;
+    end
+    p = packet_default(SEND_ONLY, 21, psn - 1, 16);
+    void'(send_ecn(p, 1, 0, V_NO_SPACE));
+    wait_room(0);
+    wait_core(20);
+    ready_mode = READY_HIGH;
+    ecn_count_check("ECN verdicts");
+  endtask
+
+  // The mark through the forwarding bypass and across segments and beats
+  task automatic ecn_back_to_back();
+    ready_mode = READY_HIGH;
+    bubble_percent = 0;
+    idle_beat_percent = 0;
+    queue_load(30, case_context(24'h000200));
+    queue_load(34, case_context(24'h000300));
+    wait_loads();
+    ecn_count_begin();
+
+    // QP 30 again after 1 to 8 beats, QP 34 of the same hot bank in between
+    for (int distance = 1; distance <= 8; distance++) begin
+      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
+        void'(send_ecn(full_beat(valid_only(30, 20)), chance(50), 0, V_PASS));
+        for (int k = 1; k < distance; k++)
+          void'(send_ecn(full_beat(valid_only(34, 20)), chance(50), 0, V_PASS));
+      end
+    end
+
+    // duplicates and gaps at full rate, so marked and unmarked verdicts alternate on one QP
+    for (int i = 0; i < 200; i++) begin
+      int      qp = chance(75) ? 30 : 34;
+      packet_t p = full_beat(valid_only(qp, 20));
+      int      verdict = V_PASS;
+      if (chance(15)) begin
+        p.psn -= rng_range(1, 3);
+        verdict = V_DUPLICATE;
+        stim.gen_psn[qp]--;
+      end
+      else if (chance(8)) begin
+        p.psn += rng_range(1, 3);
+        verdict = V_GAP;
+        stim.gen_psn[qp]--;
+      end
+      void'(send_ecn(p, chance(50), 0, verdict));
+      wait_room(40);
+    end
+
+    // from segment 1, each beat ending one packet and starting the next
+    for (int i = 0; i < 60; i++)
+      void'(send_ecn(full_beat(valid_only(chance(50) ? 30 : 34, 20)), chance(50), 1, V_PASS));
+
+    // longer packets from either segment, with bubbles inside the header
+    bubble_percent = 20;
+    for (int i = 0; i < 80; i++) begin
+      void'(send_ecn(valid_only(chance(50) ? 30 : 34, 120), chance(50), chance(50) ? 1 : -1, V_PASS));
+      wait_room(40);
+    end
+    ecn_count_check("ECN back-to-back");
+    bubble_percent = 0;
+  endtask
+
+  // ECN_CE against DESCRIPTORS, its neighbours, and reads and clears that meet a marked push
+  task automatic ecn_counter();
+    bit [31:0] value;
+    bit        streaming;
+    bit [15:0] neighbours[3] = '{16'h0144, 16'h0180, 16'h01FC};  // a short address decode would repeat counters 0 and 15 here
+
+    ready_mode = READY_HIGH;
+    bubble_percent = 0;
+    idle_beat_percent = 0;
+    setup_traffic_qps(6, 0);
+    wait_loads();
+    ecn_count_begin();
+    for (int i = 0; i < 200; i++)
+      void'(send_ecn(full_beat(valid_only(stim.traffic_qps[rng_range(0, 5)], 20)), i % 4 == 0, 0, V_PASS));
+    ecn_count_check("ECN_CE count");
+
+    // writes to the unmapped neighbours and to counters 0 and 15 leave ECN_CE as it is
+    foreach (neighbours[i])
+      reg_read(neighbours[i]);
+    foreach (neighbours[i])
+      reg_write_to(neighbours[i], 32'hFFFF_FFFF);
+    reg_write_to(ADDR_COUNTER0, 0);
+    reg_write_to(ADDR_COUNTER0 + 4 * C_ORPHAN_ENDS, 0);
+    reg_access(0, ADDR_ECN_CE, 0, value);
+    if (value != ecn_intended)
+      fail($sformatf("ECN_CE reads %0d after writes to other addresses, expected %0d", value, ecn_intended));
+    foreach (neighbours[i])
+      reg_read(neighbours[i]);
+    read_all_counters();
+
+    // A marked descriptor is pushed in every cycle of these accesses, so each read and clear meets one.
+    for (int half = 0; half < 2; half++) begin
+      streaming = 1;
+      fork
+        while (streaming) begin
+          void'(send_ecn(full_beat(valid_only(stim.traffic_qps[rng_range(0, 5)], 20)), half == 0 || chance(50), 0, V_PASS));
+          wait_room(40);
+        end
+        begin
+          wait_core(40);
+          for (int i = 0; i < 6; i++) begin
+            reg_write_to(ADDR_ECN_CE, rng32());
+            reg_read(ADDR_ECN_CE);
+            reg_read(ADDR_COUNTER0 + 4 * C_DESCRIPTORS);
+            reg_read(ADDR_ECN_CE);
+          end
+          streaming = 0;
+        end
+      join
+      drain();
+      read_all_counters();
+    end
+    $display("- ECN_CE reads and clears under marked traffic checked");
+  endtask
+
   // TESTS
   task automatic test_workload();
     int packets = 6000;
@@ -1535,6 +1809,8 @@ module rxv_tb;
       p.payload = 64 - header_bytes(p.opcode) - 4;
       if (op_has_reth(p.opcode))
         p.dma_len = p.payload;
+      // ECN codepoints in turn, so every fourth packet is marked CE
+      p.ecn = (i + 3) % 4;
       void'(send(p, 0, V_PASS));
       wait_room(64);
     end
@@ -1946,6 +2222,7 @@ module rxv_tb;
     wait_loads();
     random_traffic(200, 10, 300);
     drain();
+    ecn_verdicts();
   endtask
 
   task automatic test_b2b();
@@ -2025,6 +2302,7 @@ module rxv_tb;
       wait_room(40);
     end
     drain();
+    ecn_back_to_back();
   endtask
 
   task automatic test_loads();
@@ -2245,7 +2523,8 @@ module rxv_tb;
 
   task automatic test_registers();
     bit [31:0] value;
-    bit [15:0] unmapped[8] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0140, 16'h0200, 16'h8100, 16'hFFFC, 16'h4004};
+    bit [15:0] unmapped[10] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0144, 16'h0180, 16'h01FC, 16'h0200, 16'h8100, 16'hFFFC,
+                                16'h4004};
     ready_mode = READY_HIGH;
     reg_read(ADDR_ID);
     reg_read(ADDR_PARAMS);
@@ -2274,10 +2553,10 @@ module rxv_tb;
     read_all_counters();
 
     // clear on write
-    for (int i = 0; i < 16; i += 2)
+    for (int i = 0; i < COUNTERS; i += 2)
       reg_write_to(ADDR_COUNTER0 + 4 * i, rng32());
     read_all_counters();
-    for (int i = 1; i < 16; i += 2)
+    for (int i = 1; i < COUNTERS; i += 2)
       reg_write_to(ADDR_COUNTER0 + 4 * i, 0);
     read_all_counters();
 
@@ -2318,6 +2597,7 @@ module rxv_tb;
     ready_mode = READY_HIGH;
     drain();
     reg_read(ADDR_STATUS);
+    ecn_counter();
   endtask
 
   task automatic test_reset();
@@ -2580,7 +2860,7 @@ module rxv_tb;
       history_time[i] = 0;
       history_epoch[i] = -1;
     end
-    for (int i = 0; i < 16; i++)
+    for (int i = 0; i < COUNTERS; i++)
       counter_now[i] = 0;
     for (int v = 0; v < 11; v++)
       verdict_seen[v] = 0;
