`timescale 1ns/1ps

module rxv_tb;
  import rxv_ref_pkg::*;

  // CLOCKS, RESETS AND TEST MODE
  logic clk_core = 0;
  logic clk_pt = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_pt_n = 0;
  logic rst_reg_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  real core_period = 1.0;
  localparam real PT_PERIOD  = 1.25;
  localparam real REG_PERIOD = 5.0;

  // RECEIVE STREAM
  logic         rx_valid = 0;
  logic [511:0] rx_data = '0;
  logic [1:0]   rx_seg_start = '0;
  logic [1:0]   rx_seg_end = '0;
  logic [11:0]  rx_seg_bytes = '0;

  // VALIDATED STREAM
  logic         tx_valid;
  logic [511:0] tx_data;
  logic [1:0]   tx_seg_start;
  logic [1:0]   tx_seg_end;
  logic [11:0]  tx_seg_bytes;
  logic [7:0]   tx_seg_verdict;

  // DESCRIPTOR QUEUE
  logic         desc_valid;
  logic [95:0]  desc_data;
  logic         desc_ready = 0;

  // CONTEXT LOAD
  logic         ctx_valid = 0;
  logic [8:0]   ctx_index = '0;
  logic [191:0] ctx_data = '0;
  logic         ctx_ready;

  // REGISTER PORT
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // PASS-THROUGH BUS
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;

  rxv_top dut (.*);

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  int    trace_cycles = 0;
  int    failures = 0;
  bit    finishing = 0;
  int    max_latency = 0;
  real   watchdog_ns = 400000.0;
  bit    access_required = 0;      // +macro_access: the build must carry the macro probes

  int total_descriptors = 0;
  int reg_accesses = 0;
  int verdict_seen[11];

  function automatic string verdict_summary();
    string text = "";
    for (int v = 0; v < 11; v++)
      text = {text, $sformatf(" %s %0d", verdict_name(v), verdict_seen[v])};
    return text;
  endfunction

  string case_label = "";

  function automatic void fail(string message);
    if (failures < 8)
      $display("MISMATCH at %0.3f ns, core cycle %0d: %s%s", $realtime, core_edge,
               case_label == "" ? "" : {case_label, ": "}, message);
    failures++;
  endfunction

  // MACRO ACCESS COUNTS
  // Reads and writes count from the end of the last core reset, since the accesses of records lost in a reset are not known.
  function automatic void check_accesses();
    string kinds[MACROS] = '{"static", "static", "static", "static", "hot", "hot", "hot", "hot"};
    string text = "";
    if (!macro_probes::any()) begin
      if (access_required)
        fail("+macro_access given, but this build has no macro access probes");
      else
        $display("- macro accesses not compared: this build has no access probes");
      return;
    end
    if (macro_probes::unknown > 0)
      fail($sformatf("%0d macro access probes sit on no known macro instance", macro_probes::unknown));
    for (int slot = 0; slot < MACROS; slot++) begin
      int reads = accesses.reads_of(slot);
      int writes = accesses.writes_of(slot);
      int bank = slot < 4 ? slot / 2 : slot - 4;
      if (!macro_probes::present[slot]) begin
        fail($sformatf("no access probe on macro %s", MACRO_NAMES[slot]));
        continue;
      end
      if (macro_probes::reads[slot] != reads || macro_probes::writes[slot] != writes)
        fail($sformatf("macro %s (%s bank %0d) made %0d reads and %0d writes, expected %0d and %0d",
                       MACRO_NAMES[slot], kinds[slot], bank, macro_probes::reads[slot], macro_probes::writes[slot],
                       reads, writes));
      if (macro_probes::reset_accesses[slot] > 0)
        fail($sformatf("macro %s enabled in %0d cycles of a core reset", MACRO_NAMES[slot],
                       macro_probes::reset_accesses[slot]));
      text = {text, $sformatf(" %s %0d/%0d", MACRO_NAMES[slot], macro_probes::reads[slot], macro_probes::writes[slot])};
    end
    $display("- macro reads/writes:%s", text);
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (failures == 0)
      check_accesses();
    $display("packets judged %0d, descriptors %0d, loads accepted %0d, register accesses %0d, core cycles %0d",
             stat_cycle.size(), total_descriptors, loads_accepted, reg_accesses, core_edge);
    $display("verdicts %s", verdict_summary());
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload")
      report_throughput();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (failures > 0 && !finishing) begin
        repeat (4) @(negedge clk_core);
        finish_run();
      end
    end
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // CLOCK GENERATORS
  // Each clock starts at its own phase, picked so that no input change meets a sampling edge.
  real reg_phases[9] = '{2.137, 2.31, 2.483, 2.656, 2.829, 3.348, 3.694, 3.867, 4.04};

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_cycles));
    access_required = $test$plusargs("macro_access");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    rng_seed(seed);
    crc_init();
    fork
      begin
        #0.5;
        forever begin
          clk_core = 1;
          #(core_period / 2.0);
          clk_core = 0;
          #(core_period / 2.0);
        end
      end
      begin
        #0.711;
        forever begin
          clk_pt = 1;
          #(PT_PERIOD / 2.0);
          clk_pt = 0;
          #(PT_PERIOD / 2.0);
        end
      end
      begin
        #(reg_phases[seed % 9]);
        forever begin
          clk_reg = 1;
          #(REG_PERIOD / 2.0);
          clk_reg = 0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // RESET TRACKING
  reset_tracker core_track = new();
  reset_tracker pt_track = new();
  reset_tracker reg_track = new();
  reset_tracker core_in_reg_track = new();   // rst_core_n sampled by clk_reg, which resets the register side
  int core_edge = 0;

  function automatic int phase_of(reset_tracker t);
    return t.phase();
  endfunction

  always @(posedge clk_core) begin
    core_track.sample(rst_core_n === 1'b1 || scan_mode === 1'b1);
    core_edge = core_track.edge_count;
  end

  always @(posedge clk_pt)
    pt_track.sample(rst_pt_n === 1'b1 || scan_mode === 1'b1);

  always @(posedge clk_reg) begin
    reg_track.sample(rst_reg_n === 1'b1 || scan_mode === 1'b1);
    core_in_reg_track.sample(rst_core_n === 1'b1 || scan_mode === 1'b1);
  end

  // Reset changes land a quarter period after a rising edge of their domain.
  task automatic set_core_reset(logic value);
    @(posedge clk_core);
    #(core_period / 4.0 + 0.007);
    rst_core_n = value;
  endtask

  task automatic set_reg_reset(logic value);
    @(posedge clk_reg);
    #(REG_PERIOD / 4.0 + 0.007);
    rst_reg_n = value;
  endtask

  task automatic set_pt_reset(logic value);
    @(posedge clk_pt);
    #(PT_PERIOD / 4.0 + 0.007);
    rst_pt_n = value;
  endtask

  // STIMULUS CONTROL
  int bubble_percent = 0;
  int idle_beat_percent = 0;
  int load_gap_percent = 0;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  // EXPECTED STREAM AND PACKETS
  typedef struct {
    int         cycle;
    bit [511:0] data;
    bit [1:0]   start;
    bit [1:0]   stop;
    bit [11:0]  count;
    int         packet0;     // -2 none, -1 orphan end, else record id
    int         packet1;
  } beat_t;

  beat_t             expected[$];
  packet_record      records[int];
  packet_record      open_packet;
  int                next_record = 0;
  int                header_banks_last = 0;
  bit [511:0]        last_tx_data;
  bit [11:0]         last_tx_count;
  bit                tx_hold_known = 0;


  // DESCRIPTOR QUEUE MODEL
  typedef struct {
    bit [95:0] option0;
    bit [95:0] option1;
    int        options;
  } descriptor_t;

  descriptor_t descriptors[$];
  int          depth = 0;
  bit          take_pending = 0;

  // CONTEXT MODEL AND LOADS
  context_store store = new();
  int held_qp = -1;
  int held_accepted = 0;
  int held_free_cycles = 0;
  int loads_accepted = 0;
  access_model accesses = new();

  // COUNTERS AND HISTORY
  localparam int HISTORY = 4096;
  bit [31:0] counter_now[16];
  bit [31:0] counter_base[16][$];
  realtime   history_time[HISTORY];
  int        history_epoch[HISTORY];
  bit [31:0] history_counter[HISTORY][16];
  bit [31:0] history_status[HISTORY];
  int        core_epoch = 0;
  int        history_last = 0;
  realtime   core_release_time = 0;
  realtime   reg_release_time = 0;
  bit        core_was_normal = 0;
  int        flushed_reset_edge = -1;

  // THROUGHPUT
  int  stat_cycle[$];
  int  stat_bytes[$];
  bit  stat_pushed[$];

  function automatic int counter_of(int verdict);
    case (verdict)
      V_PASS:            return 1;
      V_DUPLICATE:       return 2;
      V_GAP:             return 3;
      V_ICRC:            return 4;
      V_MALFORMED:       return 5;
      V_INVALID_QP:      return 7;
      V_OPCODE_ORDER:    return 8;
      V_ACCESS:          return 9;
      V_INVALID_REQUEST: return 10;
      V_NO_SPACE:        return 11;
      default:           return 12;
    endcase
  endfunction

  function automatic void count_event(int index);
    counter_now[index]++;
  endfunction

  function automatic string bytes_text(byte_q_t b, int length);
    string text = "";
    for (int i = 0; i < length && i < b.size(); i++)
      text = {text, $sformatf("%02h", b[i])};
    return text;
  endfunction

  // CORE RESET FLUSH
  // Everything in flight is lost, every QP becomes invalid and the counters clear.
  function automatic void core_flush();
    expected.delete();
    records.delete();
    open_packet = null;
    descriptors.delete();
    take_pending = 0;
    store.reset();
    accesses.clear();
    macro_probes::clear();
    held_qp = -1;
    tx_hold_known = 0;
    header_banks_last = 0;
    core_epoch++;
    for (int i = 0; i < 16; i++) begin
      counter_now[i] = 0;
      counter_base[i].delete();
      counter_base[i].push_back(0);
    end
    flushed_reset_edge = core_track.reset_edge;
  endfunction

  function automatic bit load_waiting(int qp);
    foreach (stim.load_queue[i])
      if (stim.load_queue[i].qp == qp)
        return 1;
    return 0;
  endfunction

  // PACKET JUDGEMENT
  int case_verdict[int];     // verdicts of the model cases by tag

  function automatic void judge_segment(int id, int verdict, int cycle, int occupancy_before);
    packet_record record;
    choice_t      list[$];
    choice_t      matched[$];
    string        allowed = "";
    int           q;
    descriptor_t  entry;

    if (id == -1) begin
      if (verdict != V_MALFORMED)
        fail($sformatf("orphan end segment got %s, expected MALFORMED", verdict_name(verdict)));
      count_event(C_ORPHAN_ENDS);
      return;
    end
    if (!records.exists(id)) begin
      fail($sformatf("bench lost packet record %0d", id));
      return;
    end
    record = records[id];
    records.delete(id);
    count_event(C_PACKETS);

    if (record.info.malformed)
      list.push_back('{V_MALFORMED, 0, '0, '0, 3});
    else if (!record.info.icrc_ok)
      list.push_back('{V_ICRC, 0, '0, '0, 3});
    else if (record.info.qp[23:9] != 0)
      list.push_back('{V_INVALID_QP, 0, '0, '0, 3});
    else
      store.choices(record.info, record.header_cycle, record.end_cycle, occupancy_before >= depth, list);

    foreach (list[i]) begin
      allowed = {allowed, (i > 0 ? " or " : ""), verdict_name(list[i].verdict)};
      if (list[i].verdict == verdict)
        matched.push_back(list[i]);
    end

    if (stim.intent_verdict.exists(record.tag)) begin
      bit found = 0;
      foreach (list[i])
        if (list[i].verdict == stim.intent_verdict[record.tag])
          found = 1;
      if (!found)
        fail($sformatf("bench model gives %s where the case intends %s (tag %0d)", allowed,
                       verdict_name(stim.intent_verdict[record.tag]), record.tag));
    end

    if (matched.size() == 0) begin
      q = record.info.qp[8:0];
      fail($sformatf("packet ending in cycle %0d (tx cycle %0d, tag %0d) got %s, expected %s; length %0d, qp %h, psn %h, opcode %h, context %s; bytes %s",
                     record.end_cycle, cycle, record.tag, verdict_name(verdict), allowed, record.length,
                     record.info.qp, record.info.psn, record.info.opcode, context_text(store.current[q]),
                     bytes_text(record.bytes, record.length)));
      return;
    end

    q = record.info.qp[8:0];
    if (verdict == V_PASS || verdict == V_GAP)
      accesses.writeback(q);
    if (matched.size() > 1 && matched[1].chain == 1 && matched[1].next != store.loaded[q])
      fail($sformatf("bench stimulus: load window outcome on QP %0d cannot be told apart (%s)", q, verdict_name(verdict)));
    foreach (matched[i])
      if (matched[i].chain <= 1)
        store.apply(q, matched[i]);

    count_event(counter_of(verdict));
    verdict_seen[verdict]++;
    entry.options = 0;
    foreach (matched[i]) begin
      if (matched[i].push) begin
        if (entry.options == 0)
          entry.option0 = matched[i].descriptor;
        else
          entry.option1 = matched[i].descriptor;
        entry.options++;
      end
    end
    if (entry.options > 0) begin
      descriptors.push_back(entry);
      total_descriptors++;
      count_event(C_DESCRIPTORS);
      if (stim.intent_msn.exists(record.tag) && entry.option0[68:45] != stim.intent_msn[record.tag])
        fail($sformatf("bench model gives MSN %h where the case intends %h (tag %0d)", entry.option0[68:45],
                       stim.intent_msn[record.tag], record.tag));
      if (stim.intent_psn.exists(record.tag) && entry.option0[35:12] != stim.intent_psn[record.tag])
        fail($sformatf("bench model gives descriptor PSN %h where the case intends %h (tag %0d)", entry.option0[35:12],
                       stim.intent_psn[record.tag], record.tag));
      if (stim.intent_nak.exists(record.tag) && entry.option0[82] != stim.intent_nak[record.tag])
        fail($sformatf("bench model gives nak_was_outstanding %0d where the case intends %0d (tag %0d)",
                       entry.option0[82], stim.intent_nak[record.tag], record.tag));
    end
    if (case_label != "")
      case_verdict[record.tag] = verdict;
    if (record.tag > 0 && record.bytes.size() >= 36) begin
      int owner = {record.bytes[34][0], record.bytes[35]};
      if (stim.last_tag[owner] == record.tag && !load_waiting(owner))
        stim.resync(owner, store.latest(owner));
    end
    stat_cycle.push_back(cycle);
    stat_bytes.push_back(record.length);
    stat_pushed.push_back(entry.options > 0);
  endfunction

  // CORE OUTPUT CHECKS
  function automatic void check_core_outputs(int cycle);
    int occupancy_before = descriptors.size();
    beat_t beat;

    if (take_pending)
      void'(descriptors.pop_front());
    take_pending = 0;

    // context load handshake
    if (held_qp >= 0) begin
      if (cycle == held_accepted + 1) begin
        if (ctx_ready !== 1'b0)
          fail("ctx_ready did not fall in the cycle after a load was accepted");
      end
      else if (ctx_ready === 1'b1) begin
        store.written(held_qp, cycle);
        held_qp = -1;
      end
      else begin
        if (((header_banks_last >> (held_qp & 1)) & 1) == 0)
          held_free_cycles++;
        if (held_free_cycles > 32)
          fail($sformatf("load of QP %0d accepted in cycle %0d is still held after 32 cycles with no header on its bank",
                         held_qp, held_accepted));
      end
    end
    else if (ctx_ready !== 1'b1)
      fail("ctx_ready is low with no load held");

    // validated stream
    if (tx_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("tx_valid high with no beat expected");
        return;
      end
      beat = expected.pop_front();
      if (cycle - beat.cycle > max_latency)
        max_latency = cycle - beat.cycle;
      if (cycle - beat.cycle != 8)
        fail($sformatf("beat presented in cycle %0d left after %0d cycles", beat.cycle, cycle - beat.cycle));
      if (tx_data !== beat.data)
        fail($sformatf("tx_data of the beat from cycle %0d differs: %h, expected %h", beat.cycle, tx_data, beat.data));
      if (tx_seg_start !== beat.start || tx_seg_end !== beat.stop || tx_seg_bytes !== beat.count)
        fail($sformatf("tx segment fields of the beat from cycle %0d: start %b end %b bytes %h, expected %b %b %h",
                       beat.cycle, tx_seg_start, tx_seg_end, tx_seg_bytes, beat.start, beat.stop, beat.count));
      for (int s = 0; s < 2; s++) begin
        logic [3:0] verdict = tx_seg_verdict[4 * s +: 4];
        if ($isunknown(verdict))
          fail($sformatf("tx_seg_verdict segment %0d is unknown", s));
        else if (beat.stop[s])
          judge_segment(s == 0 ? beat.packet0 : beat.packet1, verdict, cycle, occupancy_before);
        else if (verdict != 0)
          fail($sformatf("verdict %0d in segment %0d with no end flag", verdict, s));
      end
      last_tx_data = tx_data;
      last_tx_count = tx_seg_bytes;
      tx_hold_known = 1;
    end
    else begin
      if (tx_valid !== 1'b0)
        fail("tx_valid is unknown");
      if (expected.size() > 0 && cycle - expected[0].cycle > 16)
        fail($sformatf("beat presented in cycle %0d never left", expected[0].cycle));
      if (tx_seg_start !== 2'b00 || tx_seg_end !== 2'b00 || tx_seg_verdict !== 8'h00)
        fail("tx control fields not zero while tx_valid is low");
      if (tx_hold_known && (tx_data !== last_tx_data || tx_seg_bytes !== last_tx_count))
        fail("tx_data or tx_seg_bytes did not hold the last beat while tx_valid is low");
    end

    // descriptor queue
    if (descriptors.size() > 0) begin
      if (desc_valid !== 1'b1)
        fail($sformatf("desc_valid low with %0d descriptors expected, head %s", descriptors.size(),
                       descriptor_text(descriptors[0].option0)));
      else if (desc_data === descriptors[0].option0)
        descriptors[0].options = 1;
      else if (descriptors[0].options > 1 && desc_data === descriptors[0].option1) begin
        descriptors[0].option0 = descriptors[0].option1;
        descriptors[0].options = 1;
      end
      else
        fail($sformatf("descriptor %s, expected %s", descriptor_text(desc_data), descriptor_text(descriptors[0].option0)));
    end
    else begin
      if (desc_valid !== 1'b0)
        fail($sformatf("desc_valid high with no descriptor expected: %s", descriptor_text(desc_data)));
      if (desc_data !== '0)
        fail("desc_data not zero while desc_valid is low");
    end
  endfunction

  function automatic void check_core_reset_values();
    if (tx_valid !== 1'b0 || tx_seg_start !== 2'b00 || tx_seg_end !== 2'b00 || tx_seg_verdict !== 8'h00)
      fail("tx control outputs not at their reset values during a core reset");
    if (desc_valid !== 1'b0 || desc_data !== '0)
      fail("desc_valid or desc_data not zero during a core reset");
    if (ctx_ready !== 1'b0)
      fail("ctx_ready not low during a core reset");
  endfunction

  // RECEIVE PARSER
  // Packets are tracked on the beats that the block accepts.
  function automatic void parse_beat(int cycle, bit [511:0] data, bit [1:0] start, bit [1:0] stop, bit [11:0] count,
                                     int tag0, int tag1);
    beat_t beat;
    beat.cycle = cycle;
    beat.data = data;
    beat.start = start;
    beat.stop = stop;
    beat.count = count;
    beat.packet0 = -2;
    beat.packet1 = -2;
    header_banks_last = 0;

    for (int s = 0; s < 2; s++) begin
      bit [255:0] segment = data[256 * s +: 256];
      int         id = -2;
      if (start[s]) begin
        if (open_packet != null) begin
          count_event(C_TRUNCATED);
          open_packet = null;
        end
        open_packet = new();
        open_packet.id = next_record++;
        open_packet.tag = s == 0 ? tag0 : tag1;
        open_packet.segments = 1;
        open_packet.start_cycle = cycle;
        open_packet.header_cycle = -1;
        for (int i = 0; i < 32; i++)
          open_packet.bytes.push_back(segment[8 * i +: 8]);
      end
      else if (open_packet != null) begin
        open_packet.segments++;
        for (int i = 0; i < 32; i++)
          open_packet.bytes.push_back(segment[8 * i +: 8]);
        if (open_packet.segments == 2) begin
          open_packet.header_cycle = cycle;
          header_banks_last |= 1 << open_packet.bytes[35][0];
          if (header_makes_lookup(open_packet.bytes))
            accesses.lookup(open_packet.bytes[35]);
        end
      end
      else if (stop[s])
        id = -1;

      if (stop[s] && open_packet != null) begin
        int bytes_in_end = count[6 * s +: 6];
        open_packet.count_ok = bytes_in_end >= 1 && bytes_in_end <= 32;
        open_packet.length = 32 * (open_packet.segments - 1) + bytes_in_end;
        open_packet.end_cycle = cycle;
        open_packet.info = parse_packet(open_packet.bytes, open_packet.length, open_packet.count_ok, open_packet.segments);
        id = open_packet.id;
        records[id] = open_packet;
        open_packet = null;
      end
      if (s == 0)
        beat.packet0 = id;
      else
        beat.packet1 = id;
    end
    expected.push_back(beat);
  endfunction

  // CORE DRIVERS
  function automatic void drive_beat(int cycle);
    bit [511:0] data;
    bit [1:0]   start = 0;
    bit [1:0]   stop = 0;
    bit [11:0]  count = rng32();
    int         tags[2] = '{0, 0};
    int         slot = 0;
    bit         valid = 1;
    bit         accepted;

    data = {noise_segment(), noise_segment()};
    if (bubble_percent > 0 && chance(bubble_percent))
      valid = 0;
    else begin
      while (slot < 2) begin
        if (stim.segments.size() == 0) begin
          if (slot == 0 && !chance(idle_beat_percent))
            valid = 0;
          break;
        end
        case (stim.segments[0].kind)
          SEG_DATA: begin
            segment_t item = stim.segments.pop_front();
            data[256 * slot +: 256] = item.data;
            start[slot] = item.start;
            stop[slot] = item.stop;
            count[6 * slot +: 6] = item.count;
            tags[slot] = item.tag;
            slot++;
          end
          SEG_ALIGN0: begin
            if (slot == 0)
              void'(stim.segments.pop_front());
            else
              slot = 2;
          end
          SEG_ALIGN1: begin
            void'(stim.segments.pop_front());
            if (slot == 0)
              slot = 1;
          end
          default: begin
            if (slot == 0) begin
              void'(stim.segments.pop_front());
              valid = 0;
            end
            else begin
              // A bubble falls between beats, so it waits for the segment behind it.
              segment_t marker = stim.segments.pop_front();
              if (stim.segments.size() > 0 && stim.segments[0].kind == SEG_DATA) begin
                segment_t item = stim.segments.pop_front();
                data[511:256] = item.data;
                start[1] = item.start;
                stop[1] = item.stop;
                count[11:6] = item.count;
                tags[1] = item.tag;
              end
              stim.segments.push_front(marker);
            end
            slot = 2;
          end
        endcase
        if (!valid)
          break;
      end
    end

    rx_valid = valid;
    rx_data = data;
    if (valid) begin
      rx_seg_start = start;
      rx_seg_end = stop;
    end
    else begin
      rx_seg_start = rng32();
      rx_seg_end = rng32();
    end
    rx_seg_bytes = count;

    accepted = valid && rst_core_n === 1'b1 && core_track.history[0] && core_track.history[1];
    if (scan_mode === 1'b1)
      accepted = valid && core_track.reset_edge >= 0;
    if (accepted)
      parse_beat(cycle, data, start, stop, count, tags[0], tags[1]);
    else
      header_banks_last = 0;
  endfunction

  function automatic void drive_load(int cycle, int phase);
    bit offer = stim.load_queue.size() > 0 && phase != UNCERTAIN && (rst_core_n === 1'b1 || scan_mode === 1'b1)
                && !(load_gap_percent > 0 && chance(load_gap_percent));
    if (!offer) begin
      ctx_valid = 0;
      ctx_index = rng32();
      ctx_data = {rng64(), rng64(), rng64()};
      return;
    end
    ctx_valid = 1;
    ctx_index = stim.load_queue[0].qp;
    ctx_data = stim.load_queue[0].data;
    if (phase == NORMAL && ctx_ready === 1'b1 && held_qp < 0) begin
      load_t load = stim.load_queue.pop_front();
      store.accept(load.qp, unpack_context(load.data), cycle);
      accesses.load(load.qp);
      held_qp = load.qp;
      held_accepted = cycle;
      held_free_cycles = 0;
      loads_accepted++;
      count_event(C_CONTEXT_LOADS);
    end
  endfunction

  function automatic void drive_ready(int phase);
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW:  ready = 0;
      default:    ready = chance(ready_percent);
    endcase
    desc_ready = ready;
    take_pending = phase == NORMAL && ready && descriptors.size() > 0;
  endfunction

  function automatic void record_history(int cycle);
    int slot = cycle % HISTORY;
    history_last = cycle;
    history_time[slot] = $realtime;
    history_epoch[slot] = core_epoch;
    for (int i = 0; i < 16; i++)
      history_counter[slot][i] = counter_now[i];
    history_status[slot] = (held_qp >= 0 ? 1 : 0) | (descriptors.size() << 8);
  endfunction

  always @(negedge clk_core) begin
    automatic int cycle = core_edge;
    automatic int phase = phase_of(core_track);

    macro_probes::phase = phase;
    if (phase != NORMAL && core_track.reset_edge >= 0 && flushed_reset_edge != core_track.reset_edge)
      core_flush();
    if (phase == NORMAL && !core_was_normal)
      core_release_time = $realtime;
    core_was_normal = phase == NORMAL;

    if (!finishing) begin
      if (phase == NORMAL)
        check_core_outputs(cycle);
      else if (phase == RESETVAL)
        check_core_reset_values();
    end
    record_history(cycle);

    drive_ready(phase);
    drive_load(cycle, phase);
    drive_beat(cycle);
    if (cycle < trace_cycles)
      $display("TRACE %0d phase %0d rx %b %b/%b tx %b %b/%b v %h ctx %b/%b held %0d loads %0d desc %b/%b model %0d",
               cycle, phase, rx_valid, rx_seg_start, rx_seg_end, tx_valid, tx_seg_start, tx_seg_end, tx_seg_verdict,
               ctx_valid, ctx_ready, held_qp, stim.load_queue.size(), desc_valid, desc_ready, descriptors.size());
  end

  // REGISTER PORT
  class reg_op;
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        done;
    bit        reset_seen;
    bit        drop_on_reset;
    realtime   request_time;
  endclass

  reg_op   reg_ops[$];
  reg_op   reg_active;
  int      reg_gap = 0;
  int      reg_wait = 0;
  bit      reg_ack_last = 0;
  bit      reg_was_normal = 0;
  bit      reg_launch_wait = 0;

  function automatic bit window_cycle(int slot, realtime low, realtime high);
    return history_epoch[slot] == core_epoch && history_time[slot] >= low && history_time[slot] <= high;
  endfunction

  // Core cycles whose value a register access may return, with a margin of a few cycles
  function automatic void access_window(reg_op op, ref int slots[$], input int early = 3);
    realtime low = op.request_time;
    realtime high = $realtime;
    realtime margin = real'(early) * core_period;
    if (core_release_time > low)
      low = core_release_time;
    if (reg_release_time > low)
      low = reg_release_time;
    slots.delete();
    for (int back = 0; back < HISTORY - 1; back++) begin
      int slot = (history_last - back) % HISTORY;
      if (history_last - back < 0)
        break;
      if (history_time[slot] < low - margin)
        break;
      if (window_cycle(slot, low - margin, high + 3.0 * core_period))
        slots.push_back(slot);
    end
  endfunction

  function automatic void check_read(reg_op op);
    int slots[$];
    bit [31:0] value = op.rdata;
    if (op.addr == ADDR_ID) begin
      if (value != ID_VALUE)
        fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end
    else if (op.addr == ADDR_PARAMS) begin
      if (value[31:16] != 16'd512 || value[15:5] != 0 || value[4:0] < 4 || value[4:0] > 16)
        fail($sformatf("PARAMS reads %h", value));
      else if (depth == 0)
        depth = value[4:0];
      else if (value[4:0] != depth)
        fail($sformatf("PARAMS depth %0d changed from %0d", value[4:0], depth));
    end
    else if (op.addr == ADDR_STATUS) begin
      bit found = 0;
      access_window(op, slots);
      foreach (slots[i])
        if (history_status[slots[i]] == value)
          found = 1;
      if (!found)
        fail($sformatf("STATUS reads %h, no cycle of the access window had that value (%0d cycles, now %h)",
                       value, slots.size(), history_status[history_last % HISTORY]));
    end
    else if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 64 && op.addr[1:0] == 0) begin
      int index = (op.addr - ADDR_COUNTER0) / 4;
      bit [31:0] kept[$];
      // No cycle is fixed for counting a truncation, so its window opens a beat time earlier.
      access_window(op, slots, index == C_TRUNCATED ? 12 : 3);
      foreach (counter_base[index][b]) begin
        bit hit = 0;
        foreach (slots[i])
          if (history_counter[slots[i]][index] - counter_base[index][b] == value)
            hit = 1;
        if (hit)
          kept.push_back(counter_base[index][b]);
      end
      if (kept.size() == 0)
        fail($sformatf("COUNTER %0d reads %0d, expected %0d", index, value,
                       counter_now[index] - counter_base[index][0]));
      else
        counter_base[index] = kept;
    end
    else if (value != 0)
      fail($sformatf("unmapped address %h reads %h", op.addr, value));
  endfunction

  function automatic void finish_write(reg_op op);
    int slots[$];
    if (op.rdata != 0)
      fail($sformatf("write to %h acknowledged with reg_rdata %h", op.addr, op.rdata));
    if (op.addr >= ADDR_COUNTER0 && op.addr < ADDR_COUNTER0 + 64 && op.addr[1:0] == 0) begin
      int index = (op.addr - ADDR_COUNTER0) / 4;
      bit [31:0] bases[$];
      access_window(op, slots);
      if (op.reset_seen)
        bases = counter_base[index];
      foreach (slots[i]) begin
        bit [31:0] candidate = history_counter[slots[i]][index];
        bit present = 0;
        foreach (bases[b])
          if (bases[b] == candidate)
            present = 1;
        if (!present)
          bases.push_back(candidate);
      end
      counter_base[index] = bases;
    end
  endfunction

  always @(negedge clk_reg) begin
    automatic int phase = phase_of(reg_track);
    automatic bit core_normal = phase_of(core_track) == NORMAL;

    if (phase == NORMAL && !reg_was_normal)
      reg_release_time = $realtime;
    reg_was_normal = phase == NORMAL;
    if (reg_active != null && (phase != NORMAL || !core_normal))
      reg_active.reset_seen = 1;

    // outputs
    if (!finishing && phase_of(core_in_reg_track) == RESETVAL && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail("reg_ack or reg_rdata not zero while a core reset holds the register side");
    if (!finishing) begin
      if (phase == RESETVAL) begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0)
          fail("reg_ack or reg_rdata not zero during a register reset");
      end
      else if (phase == NORMAL || phase == UNCERTAIN) begin
        if (reg_ack === 1'b1) begin
          if (phase == NORMAL && reg_ack_last)
            fail("reg_ack high for more than one clk_reg cycle");
          if (reg_active != null && reg_req === 1'b1) begin
            reg_active.rdata = reg_rdata;
            if (!reg_active.write)
              check_read(reg_active);
            else
              finish_write(reg_active);
            reg_active.done = 1;
            reg_accesses++;
            reg_active = null;
            reg_req = 0;
            reg_gap = rng_range(1, 3);
          end
          else if (phase == NORMAL)
            fail("reg_ack with no request");
        end
        else if (phase == NORMAL) begin
          if (reg_ack !== 1'b0)
            fail("reg_ack is unknown");
          if (reg_rdata !== '0)
            fail("reg_rdata not zero while reg_ack is low");
        end
      end
    end
    reg_ack_last = reg_ack === 1'b1;

    // acknowledge time limit
    if (reg_active != null && phase == NORMAL && core_normal) begin
      reg_wait++;
      if (reg_wait > 12)
        fail($sformatf("no reg_ack within 12 clk_reg cycles of a request to %h", reg_active.addr));
    end
    else
      reg_wait = 0;

    // requester
    if (reg_active != null && reg_active.drop_on_reset
        && (phase != NORMAL || phase_of(core_in_reg_track) == RESETVAL)) begin
      reg_active.done = 1;
      if (reg_active.write)
        finish_write(reg_active);
      reg_active = null;
      reg_req = 0;
      reg_gap = 1;
    end
    if (reg_gap > 0)
      reg_gap--;
    // with reg_launch_wait, the request is first sampled at E0 + 2
    if (reg_active == null && reg_gap == 0 && reg_ops.size() > 0
        && (!reg_launch_wait || (!reg_track.in_reset && reg_track.release_edge > reg_track.reset_edge
                                 && reg_track.edge_count + 1 >= reg_track.release_edge + 2))) begin
      reg_active = reg_ops.pop_front();
      reg_active.request_time = $realtime;
      reg_launch_wait = 0;
      reg_req = 1;
      reg_write = reg_active.write;
      reg_addr = reg_active.addr;
      reg_wdata = reg_active.wdata;
      reg_wait = 0;
    end
    if (reg_active == null) begin
      reg_req = 0;
      reg_write = rng32();
      reg_addr = rng32();
      reg_wdata = rng32();
    end
  end

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    reg_op op = new();
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    reg_ops.push_back(op);
    while (!op.done)
      @(negedge clk_reg);
    rdata = op.rdata;
  endtask

  task automatic reg_read(bit [15:0] addr);
    bit [31:0] value;
    reg_access(0, addr, 0, value);
  endtask

  task automatic reg_write_to(bit [15:0] addr, bit [31:0] value);
    bit [31:0] ignored;
    reg_access(1, addr, value, ignored);
  endtask

  function automatic reg_op queue_reg(bit write, bit [15:0] addr, bit [31:0] wdata = 0);
    reg_op op = new();
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    reg_ops.push_back(op);
    return op;
  endfunction

  // PASS-THROUGH BUS
  bit [575:0] pt_stage1;
  bit [575:0] pt_stage2;

  always @(posedge clk_pt) begin
    if (!pt_track.history[2]) begin
      pt_stage1 = '0;
      pt_stage2 = '0;
    end
    else begin
      pt_stage2 = pt_stage1;
      pt_stage1 = pt_in;
    end
  end

  always @(negedge clk_pt) begin
    automatic int phase = phase_of(pt_track);
    if (!finishing) begin
      if (phase == NORMAL && pt_out !== pt_stage2)
        fail($sformatf("pt_out %h, expected %h", pt_out, pt_stage2));
      if (phase == RESETVAL && pt_out !== '0)
        fail("pt_out not zero during a pass-through reset");
    end
    for (int i = 0; i < 18; i++)
      pt_in[32 * i +: 32] = rng32();
  end

  // STIMULUS
  // The generator lives in a class, so Verilator keeps its methods as calls instead of inlining them at every use.
  stimulus stim = new();

  function automatic context_t random_context(bit [2:0] mtu_code);
    return stim.random_context(mtu_code);
  endfunction

  function automatic void queue_load(int qp, context_t c);
    stim.queue_load(qp, c);
  endfunction

  function automatic context_t window_context(int qp, bit [2:0] mtu_code);
    return stim.window_context(qp, mtu_code);
  endfunction

  function automatic int send(packet_t p, int align = -1, int verdict = V_NONE);
    return stim.send(p, align, verdict);
  endfunction

  function automatic int next_tag_value();
    return stim.next_tag++;
  endfunction

  function automatic void push_bytes(byte_q_t b, int tag, int align, int keep_segments, int bad_count);
    stim.push_bytes(b, tag, align, keep_segments, bad_count);
  endfunction

  function automatic void push_idle(int count);
    stim.push_idle(count);
  endfunction

  function automatic void push_bubble();
    stim.push_bubble();
  endfunction

  function automatic void push_orphan();
    stim.push_orphan();
  endfunction

  function automatic packet_t valid_only(int qp, int payload_limit);
    return stim.valid_only(qp, payload_limit);
  endfunction

  function automatic packet_t valid_read(int qp, bit [31:0] dma_len);
    return stim.valid_read(qp, dma_len);
  endfunction

  function automatic void random_packet(int qp, int error_percent, int payload_limit);
    stim.random_packet(qp, error_percent, payload_limit);
  endfunction

  function automatic void setup_traffic_qps(int count, bit mixed_mtu);
    stim.setup_traffic_qps(count, mixed_mtu);
  endfunction

  task automatic wait_loads();
    int guard = 0;
    while (stim.load_queue.size() > 0 || held_qp >= 0) begin
      @(negedge clk_core);
      guard++;
      if (guard > 20000) begin
        fail("loads never completed");
        return;
      end
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_room(int limit);
    while (stim.segments.size() > limit)
      @(negedge clk_core);
  endtask

  task automatic drain();
    int guard = 0;
    while (stim.segments.size() > 0 || expected.size() > 0 || stim.load_queue.size() > 0 || held_qp >= 0
           || (ready_mode != READY_LOW && descriptors.size() > 0)) begin
      @(negedge clk_core);
      guard++;
      if (guard > 50000) begin
        fail("the stream never drained");
        return;
      end
    end
    wait_core(4);
  endtask

  task automatic random_traffic(int packets, int error_percent, int payload_limit);
    for (int i = 0; i < packets; i++) begin
      random_packet(stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)], error_percent, payload_limit);
      wait_room(40);
    end
  endtask

  // END OF RUN CHECKS
  task automatic read_all_counters();
    for (int i = 0; i < 16; i++)
      reg_read(ADDR_COUNTER0 + 4 * i);
  endtask

  task automatic final_checks();
    drain();
    reg_read(ADDR_STATUS);
    read_all_counters();
    reg_read(ADDR_ID);
  endtask

  function automatic void report_throughput();
    int first = stat_cycle.size() / 10;
    int last = stat_cycle.size() - 1 - stat_cycle.size() / 10;
    longint bytes = 0;
    int pushed = 0;
    int cycles;
    if (last <= first + 1) begin
      fail("workload too short for a throughput window");
      return;
    end
    for (int i = first + 1; i <= last; i++) begin
      bytes += stat_bytes[i];
      pushed += stat_pushed[i];
    end
    cycles = stat_cycle[last] - stat_cycle[first];
    $display("FIGURE bytes_per_cycle %0.3f", real'(bytes) / real'(cycles));
    $display("FIGURE descriptors_per_cycle %0.3f", real'(pushed) / real'(cycles));
  endfunction

  // RESET SEQUENCES
  task automatic core_reset_pulse(real length_ns);
    set_core_reset(0);
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic wait_core_normal();
    do
      @(negedge clk_core);
    while (phase_of(core_track) != NORMAL);
  endtask

  task automatic wait_reg_normal();
    do
      @(negedge clk_reg);
    while (phase_of(reg_track) != NORMAL);
  endtask

  task automatic start_up();
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_pt_n = 0;
    #40;
    set_core_reset(1);
    rst_reg_n = 1;
    rst_pt_n = 1;
    wait_core_normal();
    wait_reg_normal();
    reg_read(ADDR_PARAMS);
    if (depth == 0) begin
      fail("PARAMS gave no descriptor depth");
      depth = 8;
    end
  endtask

  // MODEL CASES
  // A case pushes its beats in one step and its loads and ready changes at set cycles, so each lands in the cycle of its table.
  int case_origin = 0;

  task automatic case_begin(string label);
    case_label = label;
    bubble_percent = 0;
    idle_beat_percent = 0;
    load_gap_percent = 0;
    ready_mode = READY_HIGH;
    drain();
    @(negedge clk_core);
    #(core_period / 4.0);
    case_origin = core_edge + 1;
  endtask

  // Returns in the cycle before case cycle c, so that what is pushed or set now takes effect in cycle c
  task automatic before_cycle(int c);
    if (core_edge + 1 > case_origin + c)
      fail($sformatf("bench stimulus: case cycle %0d has already passed", c));
    while (core_edge + 1 < case_origin + c) begin
      @(negedge clk_core);
      #(core_period / 4.0);
    end
  endtask

  task automatic case_done(string detail = "");
    drain();
    $display("- %s checked%s", case_label, detail);
    case_label = "";
  endtask

  function automatic context_t case_context(bit [23:0] psn, bit [2:0] mtu_code = 1);
    context_t c = random_context(mtu_code);
    c.expected_psn = psn;
    c.msn = 0;
    return c;
  endfunction

  // 64-byte SEND Only in one beat
  function automatic int case_send(int qp, bit [23:0] psn, int verdict = V_NONE);
    return send(packet_default(SEND_ONLY, qp, psn, 20), 0, verdict);
  endfunction

  function automatic void case_gap(int cycles);
    for (int i = 0; i < cycles; i++)
      push_bubble();
  endfunction

  function automatic void expect_descriptor(int tag, bit [23:0] psn, bit nak_was, bit [23:0] msn);
    stim.intent_psn[tag] = psn;
    stim.intent_nak[tag] = nak_was;
    stim.intent_msn[tag] = msn;
  endfunction

  // The model's state after a drained case, then a probe that shows the block agrees
  task automatic case_settle(int qp, bit [23:0] psn, bit [23:0] msn);
    context_t c = store.latest(qp);
    int       tag;
    if (c.expected_psn != psn || c.msn != msn)
      fail($sformatf("bench model leaves QP %0d at PSN %h and MSN %h where the case intends %h and %h",
                     qp, c.expected_psn, c.msn, psn, msn));
    tag = case_send(qp, psn, V_PASS);
    expect_msn(tag, msn + 1);
    drain();
  endtask

  // With at most one access to a bank in any two cycles, both writes of a load find a free cycle within two held cycles.
  function automatic int load_delay(int qp, int planned_cycle);
    int accepted = store.accepted_at[qp] - case_origin;
    int ready_again = store.written_at[qp] - case_origin;
    if (accepted != planned_cycle)
      fail($sformatf("bench stimulus: load of QP %0d accepted in case cycle %0d instead of %0d", qp, accepted, planned_cycle));
    if (ready_again > accepted + 3)
      fail($sformatf("load of QP %0d accepted in case cycle %0d, ctx_ready high again in cycle %0d", qp, accepted, ready_again));
    return ready_again - accepted;
  endfunction

  task automatic case_mc1();
    bit [23:0] psns[5]     = '{24'h000101, 24'h000102, 24'h000100, 24'h000101, 24'h000101};
    int        verdicts[5] = '{V_GAP, V_GAP, V_PASS, V_PASS, V_DUPLICATE};
    bit [23:0] named[5]    = '{24'h000100, 24'h000100, 24'h000100, 24'h000101, 24'h000101};
    bit        nak_was[5]  = '{0, 1, 1, 0, 0};
    bit [23:0] msns[5]     = '{0, 0, 1, 2, 2};
    queue_load(5, case_context(24'h000100));
    case_begin("MC1");
    foreach (psns[i]) begin
      int tag = case_send(5, psns[i], verdicts[i]);
      expect_descriptor(tag, named[i], nak_was[i], msns[i]);
      push_bubble();
    end
    drain();
    case_settle(5, 24'h000102, 2);
    case_done();
  endtask

  task automatic case_mc2();
    bit [23:0] psns[4]     = '{24'h7FFFEF, 24'h7FFFF0, 24'hFFFFEF, 24'hFFFFF0};
    int        verdicts[4] = '{V_GAP, V_DUPLICATE, V_DUPLICATE, V_PASS};
    queue_load(6, case_context(24'hFFFFF0));
    case_begin("MC2");
    foreach (psns[i]) begin
      void'(case_send(6, psns[i], verdicts[i]));
      push_bubble();
    end
    drain();
    case_settle(6, 24'hFFFFF1, 1);
    case_done();
  endtask

  task automatic case_mc3();
    context_t c = case_context(24'h000010);
    packet_t  p;
    int       tag;
    c.rights = 3'b010;
    c.base = 0;
    c.length = 32'hFFFF_FFFF;
    queue_load(7, c);
    case_begin("MC3");
    p = packet_default(READ_REQUEST, 7, 24'h000010, 0);
    p.rkey = c.rkey;
    p.va = 0;
    p.dma_len = 32'h8000_0000;
    tag = send(p, 0, V_PASS);
    expect_msn(tag, 1);
    push_bubble();

    // the retry is exactly 2^23 behind
    tag = send(p, 0, V_DUPLICATE);
    expect_msn(tag, 1);
    push_bubble();
    tag = case_send(7, 24'h800010, V_PASS);
    expect_msn(tag, 2);
    push_bubble();
    p.psn = 24'h800011;
    p.dma_len = 32'h8000_0001;
    tag = send(p, 0, V_INVALID_REQUEST);
    expect_msn(tag, 2);
    drain();
    case_settle(7, 24'h800011, 2);
    case_done();
  endtask

  task automatic case_mc4();
    int        qps[5]  = '{0, 0, 4, 0, 0};
    bit [23:0] psns[5] = '{24'h000010, 24'h000011, 24'h000200, 24'h000012, 24'h000013};
    bit [23:0] msns[5] = '{1, 2, 1, 3, 4};
    queue_load(0, case_context(24'h000010));
    queue_load(4, case_context(24'h000200));
    case_begin("MC4");
    foreach (qps[i]) begin
      int tag = case_send(qps[i], psns[i], V_PASS);
      expect_msn(tag, msns[i]);
    end
    drain();
    case_settle(0, 24'h000014, 4);
    case_settle(4, 24'h000201, 1);
    case_done();
  endtask

  // The second packet on QP 0 itself, then on QP 4 of the same banks
  task automatic case_mc5();
    for (int other = 0; other < 2; other++) begin
      for (int distance = 1; distance <= 8; distance++) begin
        queue_load(0, case_context(24'h000020));
        queue_load(4, case_context(24'h000400));
        case_begin("MC5");
        void'(case_send(0, 24'h000020, V_PASS));
        case_gap(distance - 1);
        if (other == 0)
          void'(case_send(0, 24'h000021, V_PASS));
        else
          void'(case_send(4, 24'h000400, V_PASS));
        drain();
        case_settle(0, other == 0 ? 24'h000022 : 24'h000021, other == 0 ? 2 : 1);
        if (other == 1)
          case_settle(4, 24'h000401, 1);
      end
    end
    case_done();
  endtask

  task automatic case_mc6();
    int payloads[2] = '{84, 460};
    for (int variant = 0; variant < 2; variant++) begin
      queue_load(0, case_context(24'h000030, 3));
      case_begin("MC6");
      void'(case_send(0, 24'h000030, V_PASS));
      if (variant == 0)
        case_gap(4);
      void'(send(packet_default(SEND_ONLY, 0, 24'h000031, payloads[variant]), 0, V_PASS));
      drain();
      case_settle(0, 24'h000032, 2);
    end
    case_done();
  endtask

  // P at rx 0, the load at cycle u, Q at rx q_at if q_at > 0, the probe at rx 20
  task automatic mc7_round(int u, bit keep_valid, int q_at, output int p_verdict, output int delay);
    context_t old_context = case_context(24'h000040);
    context_t new_context = case_context(24'h000080);
    int       p_tag;
    old_context.rkey = 32'h1111;
    new_context.rkey = 32'h2222;
    new_context.valid = keep_valid;
    queue_load(0, old_context);
    case_begin("MC7");
    p_tag = case_send(0, 24'h000040);
    if (q_at > 0) begin
      case_gap(q_at - 1);
      void'(case_send(0, 24'h000080));
    end
    before_cycle(u);
    queue_load(0, new_context);

    // Q may pass on the loaded context or not, so the probe takes the PSN that the model kept.
    before_cycle(20);
    if (keep_valid)
      void'(case_send(0, store.latest(0).expected_psn, V_PASS));
    else
      void'(case_send(0, 24'h000080, V_INVALID_QP));
    drain();
    delay = load_delay(0, u);
    p_verdict = case_verdict[p_tag];
  endtask

  task automatic case_mc7();
    string detail = ", P and ctx_ready delay for u = 0 to 8:";
    int    verdict;
    int    delay;
    for (int u = 0; u <= 8; u++) begin
      mc7_round(u, 1, 0, verdict, delay);
      detail = {detail, $sformatf(" %s/%0d", verdict_name(verdict), delay)};
    end
    mc7_round(7, 1, 6, verdict, delay);
    mc7_round(7, 1, 7, verdict, delay);
    for (int u = 0; u <= 8; u++)
      mc7_round(u, 0, 0, verdict, delay);
    case_label = "MC7";
    case_done(detail);
  endtask

  task automatic case_mc8();
    int delay;
    queue_load(4, case_context(24'h000100));
    queue_load(0, case_context(24'h000010));
    case_begin("MC8");
    for (int i = 0; i < 20; i++) begin
      void'(case_send(4, 24'h000100 + i, V_PASS));
      if (i == 8)
        void'(case_send(0, 24'h000050, V_PASS));
      else if (i < 19)
        push_bubble();
    end
    before_cycle(10);
    queue_load(0, case_context(24'h000050));
    drain();
    delay = load_delay(0, 10);
    case_settle(4, 24'h000114, 20);
    case_settle(0, 24'h000051, 1);
    case_done($sformatf(", ctx_ready high again in cycle %0d", 10 + delay));
  endtask

  task automatic case_mc9();
    queue_load(0, case_context(24'h000060));
    case_begin("MC9");
    ready_mode = READY_LOW;
    for (int i = 0; i < depth + 2; i++) begin
      int tag = case_send(0, 24'h000060 + i, i < depth ? V_PASS : V_NO_SPACE);
      if (i < depth)
        expect_msn(tag, i + 1);
    end

    // the take in cycle 40 makes room only for the packet leaving in cycle 42
    before_cycle(33);
    void'(case_send(0, 24'h000060 + depth, V_NO_SPACE));
    void'(case_send(0, 24'h000060 + depth, V_PASS));
    before_cycle(40);
    ready_mode = READY_HIGH;
    before_cycle(41);
    ready_mode = READY_LOW;
    before_cycle(48);
    ready_mode = READY_HIGH;
    drain();
    case_settle(0, 24'h000061 + depth, depth + 1);
    case_done($sformatf(" with depth %0d", depth));
  endtask

  // TESTS
  task automatic test_workload();
    int packets = 6000;
    setup_traffic_qps(48, 0);
    wait_loads();
    ready_mode = READY_HIGH;
    for (int i = 0; i < packets; i++) begin
      int qp = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
      packet_t p = valid_only(qp, 20);
      int length;
      // fill each packet to exactly 64 bytes
      p.pad = 0;
      p.payload = 64 - header_bytes(p.opcode) - 4;
      if (op_has_reth(p.opcode))
        p.dma_len = p.payload;
      void'(send(p, 0, V_PASS));
      wait_room(64);
    end
    drain();
  endtask

  task automatic test_mixed(int bubbles);
    bubble_percent = bubbles;
    idle_beat_percent = 20;
    setup_traffic_qps(24, 1);
    wait_loads();
    ready_mode = READY_HIGH;
    random_traffic(1500, 25, 300);

    // a packet that never ends, then a start that truncates it
    begin
      packet_t p = valid_only(stim.traffic_qps[0], 200);
      push_bytes(build_packet(p), stim.next_tag++, 0, 2, -1);
      wait_room(0);
      bubble_percent = 100;
      wait_core(60);
      bubble_percent = bubbles;
      random_traffic(50, 10, 300);
    end

    // runts of 33 to 43 bytes from either segment, a WRITE First cut inside its RETH
    for (int length = 33; length <= 43; length++) begin
      for (int align = 0; align < 2; align++) begin
        packet_t p = valid_only(stim.traffic_qps[1], 64);
        p.cut = length;
        void'(send(p, align, V_MALFORMED));
        p = packet_default(WRITE_FIRST, stim.traffic_qps[1], stim.gen_psn[stim.traffic_qps[1]], 256);
        p.cut = length + 8 + align * 4;
        void'(send(p, align, V_MALFORMED));
      end
    end

    // one-segment packets, bad byte counts and orphan ends
    for (int i = 0; i < 6; i++) begin
      packet_t p = valid_only(stim.traffic_qps[2], 64);
      byte_q_t b = build_packet(p);
      int tag = stim.next_tag++;
      stim.intent_verdict[tag] = V_MALFORMED;
      push_bytes(b, tag, i % 2, 0, i < 3 ? 0 : 33 + i * 5);
      p.cut = rng_range(1, 32);
      void'(send(p, i % 2, V_MALFORMED));
      push_orphan();
    end

    // trailer at every end offset and split across segments and beats, good and bad
    for (int length = 45; length <= 45 + 2 * 32 + 31; length++) begin
      int qp = stim.traffic_qps[4];
      packet_t p = packet_default(SEND_ONLY, qp, stim.gen_psn[qp], length - 44);
      p.bad_icrc = chance(40);
      if (!p.bad_icrc)
        stim.gen_psn[qp]++;
      void'(send(p, rng_range(0, 1), p.bad_icrc ? V_ICRC : V_NONE));
      if (chance(20))
        push_bubble();
    end
    for (int length = 50; length <= 145; length += 5) begin
      int qp = stim.traffic_qps[5];
      packet_t p = packet_default(SEND_ONLY_IMM, qp, stim.gen_psn[qp], length - 48);
      byte_q_t b = build_packet(p);
      int tag = next_tag_value();
      // one bit of each trailer byte in turn
      b[length - 4 + length % 4] ^= 8'h01 << (length % 8);
      stim.intent_verdict[tag] = V_ICRC;
      push_bytes(b, tag, rng_range(0, 1), 0, -1);
    end

    // segments with random flags
    for (int i = 0; i < 40; i++) begin
      stim.push_chaos(rng_range(1, 8), stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)]);
      random_traffic(3, 20, 200);
    end

    // a total length above 8,192 bytes that matches the packet
    begin
      packet_t p = packet_default(SEND_ONLY, stim.traffic_qps[3], stim.gen_psn[stim.traffic_qps[3]], 8192 + 1 - 44);
      void'(send(p, 0, V_MALFORMED));
      p = packet_default(SEND_ONLY, stim.traffic_qps[3], stim.gen_psn[stim.traffic_qps[3]], 8192 - 44);
      p.bad_icrc = 1;
      void'(send(p, 1, V_ICRC));
    end
    random_traffic(500, 25, 300);
    drain();
  endtask

  function automatic void expect_msn(int tag, bit [23:0] msn);
    stim.intent_msn[tag] = msn;
  endfunction

  task automatic test_checker();
    context_t c;
    packet_t  p;
    int       tag;
    case_mc1();
    case_mc2();
    case_mc3();

    ready_mode = READY_HIGH;
    bubble_percent = 10;

    // PSN classes around the wrap, NAK flag
    c = random_context(1);
    c.expected_psn = 24'hFF_FFF0;
    queue_load(10, c);
    // WRITE First, Middle and Last at PSN 10 to 12 with MSN 5
    c = random_context(1);
    c.expected_psn = 10;
    c.msn = 5;
    queue_load(11, c);
    c = random_context(1);
    queue_load(12, c);
    // zero-length WRITE with immediate and READ against a QP with no rights
    c = random_context(1);
    c.rkey = 32'h1234;
    c.base = 48'h1000;
    c.length = 32'h1000;
    c.rights = 0;
    queue_load(13, c);
    // 4 GB region at MTU 256
    c = random_context(1);
    c.base = 0;
    c.length = 32'hFFFF_FFFF;
    queue_load(14, c);
    c = random_context(1);
    queue_load(15, c);
    c = random_context(0);
    queue_load(16, c);
    c = random_context(1);
    c.rkey = 32'hCAFE_BABE;
    c.base = 48'h0000_1234_5000;
    c.length = 32'h2000;
    c.rights = 3'b001;
    queue_load(17, c);
    c = random_context(2);
    c.base = 48'hFFFF_FFFF_F000;
    c.length = 32'h2000;
    c.rights = 3'b010;
    queue_load(18, c);
    c = random_context(5);
    c.base = 0;
    c.length = 32'hFFFF_FFFF;
    queue_load(19, c);
    c = random_context(1);
    c.valid = 0;
    queue_load(20, c);
    wait_loads();

    // QP 10
    p = packet_default(SEND_ONLY, 10, 24'hFF_FFF0, 8);
    void'(send(p, -1, V_PASS));
    void'(send(p, -1, V_DUPLICATE));
    p.psn = 24'hFF_FFF3;
    void'(send(p, -1, V_GAP));
    p.psn = 24'hFF_FFF4;
    void'(send(p, -1, V_GAP));
    for (int i = 0; i < 17; i++) begin
      p.psn = 24'hFF_FFF1 + i;
      void'(send(p, -1, V_PASS));
    end
    p.psn = 24'h00_0002 + 24'h7F_FFFF;
    void'(send(p, -1, V_GAP));
    p.psn = 24'h00_0002 + 24'h80_0000;
    void'(send(p, -1, V_DUPLICATE));
    p.psn = 24'h00_0001;
    void'(send(p, -1, V_DUPLICATE));
    p.psn = 24'h00_0002;
    void'(send(p, -1, V_PASS));

    // QP 11
    p = packet_default(WRITE_FIRST, 11, 10, 256);
    p.rkey = stim.gen_context[11].rkey;
    p.va = stim.gen_context[11].base;
    p.dma_len = 768;
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 5);
    p = packet_default(WRITE_MIDDLE, 11, 11, 256);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 5);
    p = packet_default(WRITE_LAST, 11, 12, 256);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 6);
    p = packet_default(SEND_FIRST, 11, 13, 256);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 6);
    p = packet_default(SEND_MIDDLE, 11, 14, 256);
    void'(send(p, -1, V_PASS));
    p = packet_default(SEND_MIDDLE, 11, 15, 256);
    void'(send(p, -1, V_PASS));
    p = packet_default(SEND_LAST_IMM, 11, 16, 100);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 7);
    p = packet_default(SEND_FIRST, 11, 17, 256);
    void'(send(p, -1, V_PASS));
    p = packet_default(SEND_LAST, 11, 18, 256);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 8);
    p = valid_read(11, 1000);
    p.psn = 19;
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 9);
    p = packet_default(SEND_ONLY, 11, 23, 0);
    tag = send(p, -1, V_PASS);
    expect_msn(tag, 10);

    // QP 12, opcode order
    begin
      bit [23:0] psn = stim.gen_context[12].expected_psn;
      bit [7:0] sequence_ops[20] = '{SEND_MIDDLE, SEND_LAST, WRITE_MIDDLE, WRITE_LAST_IMM, SEND_FIRST, WRITE_FIRST,
                                      SEND_ONLY, READ_REQUEST, WRITE_LAST, WRITE_ONLY, SEND_MIDDLE, SEND_LAST_IMM,
                                      WRITE_FIRST, SEND_MIDDLE, SEND_FIRST, WRITE_MIDDLE, WRITE_LAST_IMM,
                                      SEND_LAST, SEND_ONLY_IMM, WRITE_LAST};
      int verdicts[20] = '{V_OPCODE_ORDER, V_OPCODE_ORDER, V_OPCODE_ORDER, V_OPCODE_ORDER, V_PASS, V_OPCODE_ORDER,
                           V_OPCODE_ORDER, V_OPCODE_ORDER, V_OPCODE_ORDER, V_OPCODE_ORDER, V_PASS, V_PASS,
                           V_PASS, V_OPCODE_ORDER, V_OPCODE_ORDER, V_PASS, V_PASS,
                           V_OPCODE_ORDER, V_PASS, V_OPCODE_ORDER};
      foreach (sequence_ops[i]) begin
        bit [7:0] op = sequence_ops[i];
        int payload = op inside {SEND_FIRST, SEND_MIDDLE, WRITE_FIRST, WRITE_MIDDLE} ? 256 : 16;
        if (op == READ_REQUEST)
          payload = 0;
        p = packet_default(op, 12, psn, payload);
        p.rkey = stim.gen_context[12].rkey;
        p.va = stim.gen_context[12].base;
        p.dma_len = op == WRITE_ONLY ? 16 : 512;
        void'(send(p, -1, verdicts[i]));
        if (verdicts[i] == V_PASS)
          psn++;
      end
      // an out-of-order duplicate stays a duplicate
      p = packet_default(SEND_MIDDLE, 12, psn - 1, 256);
      void'(send(p, -1, V_DUPLICATE));
    end

    // QP 13, zero-length WRITE and READ
    p = packet_default(WRITE_ONLY_IMM, 13, stim.gen_context[13].expected_psn, 0);
    p.rkey = 0;
    p.va = 0;
    p.dma_len = 0;
    void'(send(p, -1, V_PASS));
    p = packet_default(READ_REQUEST, 13, stim.gen_context[13].expected_psn + 1, 0);
    p.rkey = 0;
    p.va = 0;
    p.dma_len = 0;
    void'(send(p, -1, V_PASS));
    p = packet_default(SEND_ONLY, 13, stim.gen_context[13].expected_psn + 2, 4);
    void'(send(p, -1, V_PASS));
    p = packet_default(WRITE_ONLY, 13, stim.gen_context[13].expected_psn + 3, 4);
    p.rkey = 32'h1234;
    p.va = 48'h1000;
    p.dma_len = 4;
    void'(send(p, -1, V_ACCESS));

    // QP 14, READ of 2^31 and 2^31 + 1 bytes, then the next request
    begin
      bit [23:0] psn = stim.gen_context[14].expected_psn;
      p = packet_default(READ_REQUEST, 14, psn, 0);
      p.rkey = stim.gen_context[14].rkey;
      p.va = 0;
      p.dma_len = 32'h8000_0001;
      void'(send(p, -1, V_INVALID_REQUEST));
      p.dma_len = 32'h8000_0000;
      void'(send(p, -1, V_PASS));
      void'(send(p, -1, V_DUPLICATE));
      p = packet_default(SEND_ONLY, 14, psn + 24'h80_0000 - 1, 8);
      void'(send(p, -1, V_DUPLICATE));
      p = packet_default(SEND_ONLY, 14, psn + 24'h80_0001, 8);
      void'(send(p, -1, V_GAP));
      p = packet_default(SEND_ONLY, 14, psn + 24'h80_0000, 8);
      void'(send(p, -1, V_PASS));
      p = packet_default(WRITE_FIRST, 14, psn + 24'h80_0001, 256);
      p.rkey = stim.gen_context[14].rkey;
      p.dma_len = 32'h8000_0001;
      void'(send(p, -1, V_INVALID_REQUEST));
      p = packet_default(READ_REQUEST, 14, psn + 24'h80_0001, 0);
      p.rkey = stim.gen_context[14].rkey;
      p.dma_len = 32'h0000_0101;
      void'(send(p, -1, V_PASS));
      p = packet_default(SEND_ONLY, 14, psn + 24'h80_0003, 8);
      void'(send(p, -1, V_PASS));
    end
    // QP 19, MTU 4096, 2^31 bytes in 2^19 responses
    begin
      bit [23:0] psn = stim.gen_context[19].expected_psn;
      p = packet_default(READ_REQUEST, 19, psn, 0);
      p.rkey = stim.gen_context[19].rkey;
      p.dma_len = 32'h8000_0000;
      void'(send(p, -1, V_PASS));
      p = packet_default(SEND_ONLY, 19, psn + 24'h08_0000, 4096);
      void'(send(p, -1, V_PASS));
      p = packet_default(SEND_ONLY, 19, psn + 24'h08_0001, 4097);
      void'(send(p, -1, V_INVALID_REQUEST));
    end

    // QP 15, payload lengths at MTU 256
    begin
      bit [23:0] psn = stim.gen_context[15].expected_psn;
      bit [7:0]  ops[22] = '{WRITE_ONLY, WRITE_ONLY, WRITE_ONLY, WRITE_ONLY, WRITE_FIRST, WRITE_FIRST, WRITE_MIDDLE,
                             WRITE_MIDDLE, WRITE_LAST, WRITE_LAST, WRITE_LAST_IMM, SEND_FIRST, SEND_FIRST, SEND_MIDDLE,
                             SEND_LAST_IMM, SEND_LAST, SEND_ONLY, SEND_ONLY_IMM, READ_REQUEST, READ_REQUEST,
                             WRITE_ONLY_IMM, WRITE_FIRST};
      int        payloads[22] = '{8, 8, 257, 256, 255, 256, 257, 256, 0, 257, 1, 100, 256, 256, 0, 256, 257, 0, 4, 0, 12, 256};
      int        dmas[22] = '{8, 9, 257, 256, 1024, 1024, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 64, 64, 12, 1024};
      int        verdicts[22] = '{V_PASS, V_INVALID_REQUEST, V_INVALID_REQUEST, V_PASS, V_INVALID_REQUEST, V_PASS,
                                  V_INVALID_REQUEST, V_PASS, V_INVALID_REQUEST, V_INVALID_REQUEST, V_PASS,
                                  V_INVALID_REQUEST, V_PASS, V_PASS, V_INVALID_REQUEST, V_PASS, V_INVALID_REQUEST,
                                  V_PASS, V_INVALID_REQUEST, V_PASS, V_PASS, V_PASS};
      foreach (ops[i]) begin
        p = packet_default(ops[i], 15, psn, payloads[i]);
        p.rkey = stim.gen_context[15].rkey;
        p.va = stim.gen_context[15].base + 64;
        p.dma_len = dmas[i];
        p.pad = rng_range(0, 3);
        void'(send(p, -1, verdicts[i]));
        if (verdicts[i] == V_PASS)
          psn++;
      end
    end

    // QP 16, MTU code 0 means 4,096 bytes
    begin
      bit [23:0] psn = stim.gen_context[16].expected_psn;
      p = packet_default(SEND_FIRST, 16, psn, 4096);
      void'(send(p, -1, V_PASS));
      p = packet_default(SEND_LAST, 16, psn + 1, 4097);
      void'(send(p, -1, V_INVALID_REQUEST));
      p = packet_default(SEND_LAST, 16, psn + 1, 4096);
      void'(send(p, -1, V_PASS));
    end

    // QP 17, R_Key, rights and bounds
    begin
      bit [23:0] psn = stim.gen_context[17].expected_psn;
      bit [63:0] base = 64'h0000_1234_5000;
      bit [63:0] vas[8] = '{base, base, base - 1, base + 32'h2000 - 16, base + 32'h2000 - 15, base | 64'h0001_0000_0000_0000,
                            base + 16, base};
      bit [31:0] keys[8] = '{32'hCAFE_BABE, 32'hCAFE_BABF, 32'hCAFE_BABE, 32'hCAFE_BABE, 32'hCAFE_BABE, 32'hCAFE_BABE,
                             32'hCAFE_BABE, 32'h0};
      int verdicts[8] = '{V_PASS, V_ACCESS, V_ACCESS, V_PASS, V_ACCESS, V_ACCESS, V_PASS, V_ACCESS};
      foreach (vas[i]) begin
        p = packet_default(WRITE_ONLY, 17, psn, 16);
        p.rkey = keys[i];
        p.va = vas[i];
        p.dma_len = 16;
        void'(send(p, -1, verdicts[i]));
        if (verdicts[i] == V_PASS)
          psn++;
      end
      p = packet_default(READ_REQUEST, 17, psn, 0);
      p.rkey = 32'hCAFE_BABE;
      p.va = base;
      p.dma_len = 16;
      void'(send(p, -1, V_ACCESS));
      p = packet_default(WRITE_ONLY, 17, psn, 8);
      p.rkey = 32'hCAFE_BABF;
      p.va = base;
      p.dma_len = 9;
      void'(send(p, -1, V_INVALID_REQUEST));
      p = packet_default(WRITE_FIRST, 17, psn, 256);
      p.rkey = 32'hCAFE_BABE;
      p.va = base + 32'h2000 - 512;
      p.dma_len = 512;
      void'(send(p, -1, V_PASS));
    end

    // QP 18, read-only region that crosses 2^48, so bounds need 50-bit arithmetic
    begin
      bit [23:0] psn = stim.gen_context[18].expected_psn;
      p = packet_default(READ_REQUEST, 18, psn, 0);
      p.rkey = stim.gen_context[18].rkey;
      p.va = 64'h0000_FFFF_FFFF_F800;
      p.dma_len = 32'h1000;
      void'(send(p, -1, V_PASS));
      p = packet_default(WRITE_ONLY, 18, psn + 8, 4);
      p.rkey = stim.gen_context[18].rkey;
      p.va = 64'h0000_FFFF_FFFF_F800;
      p.dma_len = 4;
      void'(send(p, -1, V_ACCESS));
      p = packet_default(READ_REQUEST, 18, psn + 8, 0);
      p.rkey = stim.gen_context[18].rkey;
      p.va = 64'h0000_FFFF_FFFF_F800;
      p.dma_len = 32'h1801;
      void'(send(p, -1, V_ACCESS));
    end

    // invalid QPs and verdict priority
    p = packet_default(SEND_ONLY, 24'h00_0200 | 10, 0, 4);
    void'(send(p, -1, V_INVALID_QP));
    p = packet_default(SEND_ONLY, 24'h80_0000 | 10, 0, 4);
    void'(send(p, -1, V_INVALID_QP));
    p = packet_default(SEND_ONLY, 20, 0, 4);
    void'(send(p, -1, V_INVALID_QP));
    p = packet_default(SEND_ONLY, 500, 0, 4);
    void'(send(p, -1, V_INVALID_QP));
    p = packet_default(SEND_ONLY, 24'h01_0000 | 10, 0, 4);
    p.bad_icrc = 1;
    void'(send(p, -1, V_ICRC));
    p.bad_icrc = 1;
    p.protocol = 8'd6;
    void'(send(p, -1, V_MALFORMED));
    p = packet_default(SEND_ONLY, 10, 0, 4);
    p.tver = 1;
    void'(send(p, -1, V_MALFORMED));
    drain();
    setup_traffic_qps(8, 1);
    wait_loads();
    random_traffic(200, 10, 300);
    drain();
  endtask

  task automatic test_b2b();
    context_t c;
    int       distances[10] = '{5, 1, 2, 3, 4, 6, 7, 8, 9, 1};
    case_mc4();
    case_mc5();
    case_mc6();

    ready_mode = READY_HIGH;
    bubble_percent = 0;
    idle_beat_percent = 0;
    setup_traffic_qps(12, 0);
    c = random_context(1);
    c.expected_psn = 100;
    queue_load(2, c);
    wait_loads();

    // QP 2 at PSN 100 and 101 five beats apart while loads run on other banks, then other distances
    for (int i = 0; i < 40; i++) begin
      int qp = 301 + 2 * i;
      queue_load(qp, random_context(1));
    end
    foreach (distances[d]) begin
      int distance = distances[d];
      packet_t p = packet_default(SEND_ONLY, 2, stim.gen_psn[2]++, 20);
      void'(send(p, 0, V_PASS));
      for (int k = 1; k < distance; k++) begin
        int qp = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
        p = valid_only(qp, 20);
        p.payload = 64 - header_bytes(p.opcode) - 4;
        p.pad = 0;
        if (op_has_reth(p.opcode))
          p.dma_len = p.payload;
        void'(send(p, 0, V_PASS));
      end
    end
    begin
      packet_t p = packet_default(SEND_ONLY, 2, stim.gen_psn[2]++, 20);
      void'(send(p, 0, V_PASS));
    end
    wait_loads();
    drain();

    // one QP at full rate with duplicates and gaps, so every commit feeds the next packet
    for (int i = 0; i < 600; i++) begin
      int qp = chance(70) ? 2 : (chance(50) ? stim.traffic_qps[0] : stim.traffic_qps[1]);
      packet_t p = valid_only(qp, 20);
      p.payload = 64 - header_bytes(p.opcode) - 4;
      p.pad = 0;
      if (op_has_reth(p.opcode))
        p.dma_len = p.payload;
      if (chance(10))
        p.psn -= rng_range(1, 3);
      else if (chance(5))
        p.psn += rng_range(1, 3);
      else if (chance(5))
        p.bad_icrc = 1;
      if (p.psn != stim.gen_psn[qp] - 1 || p.bad_icrc)
        stim.gen_psn[qp]--;
      void'(send(p, 0));
      if (chance(15))
        push_bubble();
      wait_room(40);
    end

    // longer packets from either segment on alternating QPs
    bubble_percent = 5;
    for (int i = 0; i < 300; i++) begin
      int qp = chance(50) ? 2 : stim.traffic_qps[2];
      if (chance(30))
        random_packet(qp, 5, 120);
      else begin
        packet_t p = valid_only(qp, 120);
        void'(send(p, rng_range(0, 1)));
      end
      wait_room(40);
    end
    drain();
  endtask

  task automatic test_loads();
    context_t c;
    case_mc7();
    case_mc8();

    ready_mode = READY_HIGH;
    setup_traffic_qps(16, 0);
    wait_loads();

    // loads offered back to back
    for (int i = 0; i < 24; i++)
      queue_load(400 + i, random_context(1));
    wait_loads();

    // a load to QP 7 under full-rate traffic on it
    bubble_percent = 0;
    idle_beat_percent = 0;
    queue_load(7, random_context(1));
    wait_loads();
    for (int i = 0; i < 200; i++) begin
      packet_t p = packet_default(SEND_ONLY, 7, stim.gen_psn[7]++, 20);
      void'(send(p, 0));
    end
    wait_core(60);
    c = window_context(7, 2);
    queue_load(7, c);
    queue_load(stim.traffic_qps[0], window_context(stim.traffic_qps[0], 1));
    wait_room(0);
    wait_loads();
    for (int i = 0; i < 20; i++) begin
      packet_t p = packet_default(SEND_ONLY, 7, stim.gen_psn[7]++, 20);
      void'(send(p, 0, V_PASS));
    end
    drain();

    // single-beat packets every second cycle on QP 5, loads for QP 5 and QP 9 on the same banks
    queue_load(5, random_context(1));
    queue_load(9, random_context(1));
    wait_loads();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++) begin
        packet_t p = packet_default(SEND_ONLY, 5, stim.gen_psn[5]++, 20);
        void'(send(p, 0));
        push_bubble();
      end
      wait_core(20 + round * 3);
      queue_load(5, window_context(5, 1));
      queue_load(9, random_context(1));
      wait_room(0);
      wait_loads();
    end
    drain();

    // a long packet waits for its end while its QP is loaded
    bubble_percent = 0;
    for (int round = 0; round < 4; round++) begin
      packet_t p = packet_default(SEND_ONLY, stim.traffic_qps[3], stim.gen_psn[stim.traffic_qps[3]]++, 200);
      byte_q_t b = build_packet(p);
      push_bytes(b, stim.next_tag++, round % 2, 0, -1);
      // split the packet with bubbles after its header
      stim.segments.insert(3, '{SEG_BUBBLE, '0, 0, 0, 0, 0});
      for (int k = 0; k < 10 * round; k++)
        stim.segments.insert(3, '{SEG_BUBBLE, '0, 0, 0, 0, 0});
      wait_core(3);
      queue_load(stim.traffic_qps[3], window_context(stim.traffic_qps[3], 1));
      wait_room(0);
      wait_loads();
      drain();
    end

    // a packet with no end leaves its QP loadable
    begin
      packet_t p = packet_default(SEND_ONLY, stim.traffic_qps[4], stim.gen_psn[stim.traffic_qps[4]], 200);
      push_bytes(build_packet(p), stim.next_tag++, 0, 3, -1);
      wait_room(0);
      bubble_percent = 100;
      wait_core(10);
      queue_load(stim.traffic_qps[4], random_context(1));
      wait_loads();
      bubble_percent = 0;
      p = packet_default(SEND_ONLY, stim.traffic_qps[4], stim.gen_psn[stim.traffic_qps[4]]++, 20);
      void'(send(p, 0, V_PASS));
      drain();
    end

    // loads meeting lookups and write-backs, including removals
    bubble_percent = 10;
    idle_beat_percent = 10;
    for (int i = 0; i < 1200; i++) begin
      int qp = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
      random_packet(qp, 5, 100);
      if (chance(6) && stim.load_queue.size() == 0 && held_qp < 0) begin
        int target = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
        if (load_ready_for(target)) begin
          c = window_context(target, 1);
          if (chance(10))
            c.valid = 0;
          queue_load(target, c);
        end
      end
      wait_room(30);
    end
    drain();

    loads_beside_neighbours();
  endtask

  // LOAD BESIDE A NEIGHBOUR QP
  // Full-rate headers on one QP hold a load of the QP whose number differs only in one bit, for every bit and both
  // ways round. The load must leave the traffic untouched, however closely the two numbers match.
  task automatic loads_beside_neighbours();
    bubble_percent = 0;
    idle_beat_percent = 0;
    ready_mode = READY_HIGH;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      for (int side = 0; side < 2; side++) begin
        int loaded = (9'h1C6 & ~(1 << bit_index)) | (side << bit_index);
        int busy = loaded ^ (1 << bit_index);
        queue_load(busy, random_context(1));
        wait_loads();
        for (int i = 0; i < 16; i++) begin
          packet_t p = packet_default(SEND_ONLY, busy, stim.gen_psn[busy]++, 20);
          void'(send(p, 0, V_PASS));
        end
        wait_core(4);
        queue_load(loaded, random_context(1));
        wait_room(0);
        wait_loads();
        if (bit_index > 0 && store.written_at[loaded] - store.accepted_at[loaded] < 8)
          fail($sformatf("bench stimulus: load of QP %0d was held for only %0d cycles beside QP %0d", loaded,
                         store.written_at[loaded] - store.accepted_at[loaded], busy));
        drain();
      end
    end
    $display("- loads beside full-rate traffic on QPs one bit apart checked");
  endtask

  // A QP can take a new load once no packet that met its last load is still waiting for a verdict.
  function automatic bit load_ready_for(int qp);
    if (!store.pending[qp])
      return 1;
    if (store.written_at[qp] < 0)
      return 0;
    foreach (records[id])
      if (records[id].info.qp[8:0] == qp && records[id].header_cycle < store.written_at[qp])
        return 0;
    if (open_packet != null && open_packet.header_cycle >= 0 && {open_packet.bytes[34][0], open_packet.bytes[35]} == qp
        && open_packet.header_cycle < store.written_at[qp])
      return 0;
    return 1;
  endfunction

  task automatic test_queue();
    case_mc9();

    setup_traffic_qps(8, 0);
    wait_loads();

    // the queue fills with desc_ready low, then NO_SPACE
    ready_mode = READY_LOW;
    bubble_percent = 0;
    for (int i = 0; i < depth + 6; i++) begin
      packet_t p = valid_only(stim.traffic_qps[0], 20);
      void'(send(p, 0, i < depth ? V_PASS : V_NO_SPACE));
      if (i >= depth)
        stim.gen_psn[stim.traffic_qps[0]]--;
    end
    // a duplicate and a gap on a full queue change nothing
    begin
      packet_t p = valid_only(stim.traffic_qps[1], 20);
      p.psn -= 2;
      void'(send(p, 0, V_NO_SPACE));
      p.psn += 5;
      void'(send(p, 0, V_NO_SPACE));
      p = valid_only(stim.traffic_qps[1], 20);
      void'(send(p, 0, V_NO_SPACE));
      stim.gen_psn[stim.traffic_qps[1]] -= 2;
      p = valid_only(stim.traffic_qps[1], 20);
      p.bad_icrc = 1;
      void'(send(p, 0, V_ICRC));
      stim.gen_psn[stim.traffic_qps[1]]--;
    end
    wait_room(0);
    wait_core(20);
    reg_read(ADDR_STATUS);

    // one take does not make room for a packet leaving in the next cycle
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int i = 0; i < 300; i++) begin
      int qp = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
      packet_t p = valid_only(qp, 20);
      p.payload = 64 - header_bytes(p.opcode) - 4;
      p.pad = 0;
      if (op_has_reth(p.opcode))
        p.dma_len = p.payload;
      void'(send(p, 0));
      wait_room(40);
    end
    wait_room(0);
    ready_percent = 70;
    random_traffic(400, 10, 200);
    wait_room(0);
    ready_mode = READY_LOW;
    wait_core(40);
    reg_read(ADDR_STATUS);
    ready_mode = READY_HIGH;
    drain();
    // the PSNs that got NO_SPACE pass once there is room
    for (int i = 0; i < stim.traffic_qps.size(); i++) begin
      packet_t p = valid_only(stim.traffic_qps[i], 20);
      void'(send(p, 0));
    end
    drain();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [15:0] unmapped[8] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0140, 16'h0200, 16'h8100, 16'hFFFC, 16'h4004};
    ready_mode = READY_HIGH;
    reg_read(ADDR_ID);
    reg_read(ADDR_PARAMS);
    reg_read(ADDR_STATUS);
    read_all_counters();
    foreach (unmapped[i])
      reg_read(unmapped[i]);

    // writes to read-only and unmapped addresses change nothing
    reg_write_to(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_to(ADDR_PARAMS, 32'h0);
    reg_write_to(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_write_to(unmapped[i], rng32());
    reg_read(ADDR_ID);
    reg_read(ADDR_PARAMS);

    setup_traffic_qps(12, 1);
    wait_loads();
    bubble_percent = 10;
    random_traffic(400, 30, 200);
    drain();
    read_all_counters();
    foreach (unmapped[i])
      reg_write_to(unmapped[i], rng32());
    read_all_counters();

    // clear on write
    for (int i = 0; i < 16; i += 2)
      reg_write_to(ADDR_COUNTER0 + 4 * i, rng32());
    read_all_counters();
    for (int i = 1; i < 16; i += 2)
      reg_write_to(ADDR_COUNTER0 + 4 * i, 0);
    read_all_counters();

    // reads and clears while traffic runs
    fork
      random_traffic(600, 20, 200);
      begin
        for (int i = 0; i < 40; i++) begin
          int index = rng_range(0, 15);
          if (chance(30))
            reg_write_to(ADDR_COUNTER0 + 4 * index, rng32());
          else if (chance(20))
            reg_read(ADDR_STATUS);
          else
            reg_read(ADDR_COUNTER0 + 4 * index);
        end
      end
    join
    drain();
    read_all_counters();

    // STATUS with a held load and a full queue
    ready_mode = READY_LOW;
    bubble_percent = 0;
    idle_beat_percent = 0;
    for (int i = 0; i < 300; i++) begin
      packet_t p = packet_default(SEND_ONLY, stim.traffic_qps[0], stim.gen_psn[stim.traffic_qps[0]]++, 20);
      void'(send(p, 0));
    end
    wait_core(50);
    queue_load(stim.traffic_qps[0], window_context(stim.traffic_qps[0], 1));
    fork
      begin
        for (int i = 0; i < 6; i++)
          reg_read(ADDR_STATUS);
      end
    join
    ready_mode = READY_HIGH;
    drain();
    reg_read(ADDR_STATUS);
  endtask

  task automatic test_reset();
    reg_op op;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    bubble_percent = 10;
    setup_traffic_qps(16, 0);
    wait_loads();

    // core reset alone in mid-traffic, with a load and a register read waiting
    bubble_percent = 0;
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(300, 10, 200);
        begin
          wait_core(rng_range(100, 400));
          fork
            core_reset_pulse(20.0 + rng_range(0, 30));
            begin
              wait_core(5);
              queue_load(stim.traffic_qps[0], random_context(1));
              op = queue_reg(0, ADDR_COUNTER0 + 4 * rng_range(0, 15));
            end
          join
          wait_core_normal();
          for (int i = 1; i < stim.traffic_qps.size(); i++)
            queue_load(stim.traffic_qps[i], random_context(1));
        end
      join
      drain();
      read_all_counters();
    end

    bubble_percent = 10;

    // register reset alone while accesses are in flight, a new access in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          for (int i = 0; i < 6; i++)
            reg_read(ADDR_COUNTER0 + 4 * rng_range(0, 15));
        end
        begin
          repeat (rng_range(3, 12)) @(negedge clk_reg);
          if (reg_active != null)
            reg_active.drop_on_reset = round % 2;
          set_reg_reset(0);
          #(20.0 + 5.0 * (round % 2));
          rst_reg_n = 1;
        end
      join
      wait_reg_normal();
      set_reg_reset(0);
      reg_launch_wait = 1;
      op = queue_reg(0, ADDR_ID);
      #20;
      rst_reg_n = 1;
      while (!op.done)
        @(negedge clk_reg);
    end

    // register reset alone after a counter clear, with traffic on both sides of it
    for (int round = 0; round < 2; round++) begin
      int index = round == 0 ? C_PACKETS : C_DESCRIPTORS;
      reg_write_to(ADDR_COUNTER0 + 4 * index, rng32());
      fork
        random_traffic(150, 10, 200);
        begin
          wait_core(rng_range(150, 300));
          set_reg_reset(0);
          #(20.0 + 5.0 * round);
          rst_reg_n = 1;
        end
      join
      drain();
      wait_reg_normal();
      reg_read(ADDR_COUNTER0 + 4 * index);
    end

    // pass-through reset alone
    for (int round = 0; round < 4; round++) begin
      repeat (rng_range(3, 9)) @(negedge clk_pt);
      set_pt_reset(0);
      #(5.0 + 1.25 * round);
      rst_pt_n = 1;
      repeat (8) @(negedge clk_pt);
    end

    // scan_mode holds every synchronized reset inactive
    fork
      random_traffic(200, 5, 200);
      begin
        wait_core(60);
        scan_mode = 1;
        wait_core(4);
        rst_core_n = 0;
        rst_reg_n = 0;
        rst_pt_n = 0;
        wait_core(30);
        rst_core_n = 1;
        rst_reg_n = 1;
        rst_pt_n = 1;
        wait_core(6);
        scan_mode = 0;
      end
    join
    drain();
  endtask

  // Register transfer with a reset of one domain in a chosen cycle of it, offset -1 being a register reset that begins as reg_req rises
  task automatic reset_in_transfer(bit core_domain, int offset, bit write, bit let_go = 0);
    reg_op op;
    if (offset < 0) begin
      repeat (4) @(negedge clk_reg);
      set_reg_reset(0);
    end
    op = queue_reg(write, ADDR_COUNTER0 + 4 * rng_range(0, 15), rng32());
    op.drop_on_reset = let_go;
    while (reg_active != op && !op.done)
      @(negedge clk_reg);
    if (core_domain) begin
      wait_core(offset);
      core_reset_pulse(20.0);
    end
    else begin
      if (offset >= 0) begin
        repeat (offset) @(negedge clk_reg);
        set_reg_reset(0);
      end
      #20;
      rst_reg_n = 1;
    end
    while (!op.done)
      @(negedge clk_reg);

    // an abandoned access stays unacknowledged while the port is idle
    if (let_go) begin
      wait_reg_normal();
      repeat (16) @(negedge clk_reg);
    end
  endtask

  task automatic random_start(int packets);
    drain();
    setup_traffic_qps(12, 1);
    wait_loads();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    bubble_percent = 15;
    fork
      random_traffic(packets, 20, 150);
      begin
        for (int i = 0; i < 4; i++)
          reg_read(ADDR_COUNTER0 + 4 * rng_range(0, 15));
      end
    join
  endtask

  task automatic test_reset_min();
    // each reset at its minimum length, alone, from a random start
    random_start(200);
    core_reset_pulse(20.0);
    wait_core_normal();
    random_start(150);
    set_reg_reset(0);
    #20;
    rst_reg_n = 1;
    random_start(150);
    set_pt_reset(0);
    #5;
    rst_pt_n = 1;
    random_start(150);

    // all three together at their minimum lengths, with a register read waiting
    set_core_reset(0);
    rst_reg_n = 0;
    rst_pt_n = 0;
    void'(queue_reg(0, ADDR_STATUS));
    #5;
    rst_pt_n = 1;
    #15;
    rst_core_n = 1;
    rst_reg_n = 1;
    wait_core_normal();
    random_start(150);
    set_core_reset(0);
    rst_reg_n = 0;
    rst_pt_n = 0;
    #20;
    rst_core_n = 1;
    rst_reg_n = 1;
    rst_pt_n = 1;
    wait_core_normal();
    drain();
    read_all_counters();

    // a reset of either domain in each cycle of a register transfer
    ready_mode = READY_HIGH;
    bubble_percent = 0;
    for (int offset = 0; offset < 8; offset++) begin
      reset_in_transfer(0, offset, offset % 3 == 2);
      reg_read(ADDR_STATUS);
    end

    // the same with the requester letting go of reg_req when the register reset begins
    for (int offset = -1; offset < 8; offset++) begin
      reset_in_transfer(0, offset, offset % 3 == 1, 1);
      reg_read(ADDR_ID);
    end
    for (int offset = 0; offset < 24; offset++) begin
      reset_in_transfer(1, offset, offset % 4 == 3);
      reg_read(ADDR_COUNTER0 + 4 * C_PACKETS);
    end

    // the same with the requester letting go of reg_req once the core reset holds the register side
    for (int offset = 0; offset < 24; offset += 2) begin
      reset_in_transfer(1, offset, offset % 4 == 2, 1);
      reg_read(ADDR_COUNTER0 + 4 * C_PACKETS);
    end
    random_start(100);
    drain();
  endtask

  task automatic test_random();
    random_start(300);
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(400, 15, 300);
        begin
          for (int i = 0; i < 10; i++) begin
            int target = stim.traffic_qps[rng_range(0, stim.traffic_qps.size() - 1)];
            wait_core(rng_range(20, 80));
            if (stim.load_queue.size() == 0 && held_qp < 0 && load_ready_for(target))
              queue_load(target, window_context(target, rng_range(1, 3)));
          end
        end
        begin
          for (int i = 0; i < 10; i++) begin
            if (chance(20))
              reg_write_to(ADDR_COUNTER0 + 4 * rng_range(0, 15), 0);
            else
              reg_read(chance(20) ? ADDR_STATUS : ADDR_COUNTER0 + 4 * rng_range(0, 15));
          end
        end
      join
      if (round == 1) begin
        core_reset_pulse(rng_range(20, 40));
        wait_core_normal();
        setup_traffic_qps(12, 1);
        wait_loads();
      end
    end
    drain();
  endtask

  // MAIN SEQUENCE
  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_time[i] = 0;
      history_epoch[i] = -1;
    end
    for (int i = 0; i < 16; i++)
      counter_now[i] = 0;
    for (int v = 0; v < 11; v++)
      verdict_seen[v] = 0;
    // the model's CRC against the standard check value of "123456789"
    begin
      byte_q_t check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc32(check) != 32'hCBF4_3926)
        fail($sformatf("bench CRC-32 gives %h for the check string", crc32(check)));
    end
    #0.1;
    start_up();
    case (test_name)
      "workload":  test_workload();
      "mixed":     test_mixed(seed % 2 == 0 ? 25 : 5);
      "checker":   test_checker();
      "b2b":       test_b2b();
      "loads":     test_loads();
      "queue":     test_queue();
      "registers": test_registers();
      "reset":     test_reset();
      "reset_min": test_reset_min();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    bubble_percent = 0;
    ready_mode = READY_HIGH;
    final_checks();
    finish_run();
  end

endmodule
