package rxv_ref_pkg;

  // VERDICT CODES
  localparam int V_PASS            = 0;
  localparam int V_DUPLICATE       = 1;
  localparam int V_GAP             = 2;
  localparam int V_ICRC            = 3;
  localparam int V_MALFORMED       = 4;
  localparam int V_INVALID_QP      = 5;
  localparam int V_OPCODE_ORDER    = 6;
  localparam int V_ACCESS          = 7;
  localparam int V_INVALID_REQUEST = 8;
  localparam int V_NO_SPACE        = 9;
  localparam int V_CONTEXT_CHANGED = 10;
  localparam int V_NONE            = -1;

  // EVENT COUNTERS
  localparam int C_PACKETS         = 0;
  localparam int C_TRUNCATED       = 6;
  localparam int C_CONTEXT_LOADS   = 13;
  localparam int C_DESCRIPTORS     = 14;
  localparam int C_ORPHAN_ENDS     = 15;

  // OPCODES
  localparam bit [7:0] SEND_FIRST     = 8'h00;
  localparam bit [7:0] SEND_MIDDLE    = 8'h01;
  localparam bit [7:0] SEND_LAST      = 8'h02;
  localparam bit [7:0] SEND_LAST_IMM  = 8'h03;
  localparam bit [7:0] SEND_ONLY      = 8'h04;
  localparam bit [7:0] SEND_ONLY_IMM  = 8'h05;
  localparam bit [7:0] WRITE_FIRST    = 8'h06;
  localparam bit [7:0] WRITE_MIDDLE   = 8'h07;
  localparam bit [7:0] WRITE_LAST     = 8'h08;
  localparam bit [7:0] WRITE_LAST_IMM = 8'h09;
  localparam bit [7:0] WRITE_ONLY     = 8'h0A;
  localparam bit [7:0] WRITE_ONLY_IMM = 8'h0B;
  localparam bit [7:0] READ_REQUEST   = 8'h0C;

  // SEQUENCE STATES
  localparam bit [1:0] SEQ_IDLE  = 2'd0;
  localparam bit [1:0] SEQ_SEND  = 2'd1;
  localparam bit [1:0] SEQ_WRITE = 2'd2;

  // REGISTERS
  localparam bit [15:0] ADDR_ID       = 16'h0000;
  localparam bit [15:0] ADDR_PARAMS   = 16'h0004;
  localparam bit [15:0] ADDR_STATUS   = 16'h0008;
  localparam bit [15:0] ADDR_COUNTER0 = 16'h0100;
  localparam bit [31:0] ID_VALUE      = 32'h5258_5601;

  typedef bit [7:0] byte_q_t[$];

  function automatic string verdict_name(int v);
    case (v)
      V_PASS:            return "PASS";
      V_DUPLICATE:       return "DUPLICATE";
      V_GAP:             return "GAP";
      V_ICRC:            return "ICRC";
      V_MALFORMED:       return "MALFORMED";
      V_INVALID_QP:      return "INVALID_QP";
      V_OPCODE_ORDER:    return "OPCODE_ORDER";
      V_ACCESS:          return "ACCESS";
      V_INVALID_REQUEST: return "INVALID_REQUEST";
      V_NO_SPACE:        return "NO_SPACE";
      V_CONTEXT_CHANGED: return "CONTEXT_CHANGED";
      default:           return $sformatf("code %0d", v);
    endcase
  endfunction

  // RANDOM NUMBERS
  // Our own generator keeps every run repeatable whatever the simulator does to $urandom.
  class random_source;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0)
        state = 1;
    endfunction

    static function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction
  endclass

  function automatic void rng_seed(int seed);
    random_source::seed(seed);
  endfunction

  function automatic bit [31:0] rng32();
    return random_source::next();
  endfunction

  function automatic bit [63:0] rng64();
    return {rng32(), rng32()};
  endfunction

  function automatic int rng_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rng32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rng32() % 100) < percent;
  endfunction

  // CRC-32 (REFLECTED 0xEDB88320, AS ZLIB)
  class crc_engine;
    static bit [31:0] table_entry[256];
    static bit        ready = 0;

    static function void prepare();
      for (int n = 0; n < 256; n++) begin
        bit [31:0] value = n;
        for (int k = 0; k < 8; k++)
          value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
        table_entry[n] = value;
      end
      ready = 1;
    endfunction

    static function bit [31:0] compute(byte_q_t data);
      bit [31:0] crc = 32'hFFFF_FFFF;
      if (!ready)
        prepare();
      foreach (data[i])
        crc = table_entry[(crc ^ 32'(data[i])) & 32'hFF] ^ (crc >> 8);
      return ~crc;
    endfunction
  endclass

  function automatic void crc_init();
    crc_engine::prepare();
  endfunction

  function automatic bit [31:0] crc32(byte_q_t data);
    return crc_engine::compute(data);
  endfunction

  // ICRC over a packet of the given length, masked fields as 0xFF
  function automatic bit [31:0] icrc_of(byte_q_t packet, int length);
    byte_q_t data;
    for (int i = 0; i < 8; i++)
      data.push_back(8'hFF);
    for (int i = 0; i < length - 4; i++) begin
      if (i == 1 || i == 8 || i == 10 || i == 11 || i == 26 || i == 27 || i == 32)
        data.push_back(8'hFF);
      else
        data.push_back(packet[i]);
    end
    return crc32(data);
  endfunction

  // OPCODE CLASSES
  function automatic bit op_has_reth(bit [7:0] opcode);
    return opcode == WRITE_FIRST || opcode == WRITE_ONLY || opcode == WRITE_ONLY_IMM || opcode == READ_REQUEST;
  endfunction

  function automatic bit op_has_imm(bit [7:0] opcode);
    return opcode == SEND_LAST_IMM || opcode == SEND_ONLY_IMM || opcode == WRITE_LAST_IMM || opcode == WRITE_ONLY_IMM;
  endfunction

  function automatic int header_bytes(bit [7:0] opcode);
    return 40 + (op_has_reth(opcode) ? 16 : 0) + (op_has_imm(opcode) ? 4 : 0);
  endfunction

  function automatic bit op_is_first_or_only(bit [7:0] opcode);
    return opcode inside {SEND_FIRST, SEND_ONLY, SEND_ONLY_IMM, WRITE_FIRST, WRITE_ONLY, WRITE_ONLY_IMM, READ_REQUEST};
  endfunction

  function automatic bit op_is_last_or_only(bit [7:0] opcode);
    return opcode inside {SEND_LAST, SEND_LAST_IMM, SEND_ONLY, SEND_ONLY_IMM, WRITE_LAST, WRITE_LAST_IMM, WRITE_ONLY, WRITE_ONLY_IMM};
  endfunction

  function automatic int mtu_bytes(bit [2:0] code);
    if (code >= 1 && code <= 5)
      return 256 << (code - 1);
    return 4096;
  endfunction

  // QP CONTEXT
  typedef struct packed {
    bit [31:0] rkey;
    bit [47:0] base;
    bit [31:0] length;
    bit [2:0]  rights;
    bit [2:0]  mtu_code;
    bit        valid;
    bit [23:0] expected_psn;
    bit [23:0] msn;
    bit [1:0]  seq_state;
    bit        nak;
  } context_t;

  // Spare bits carry noise, because the block must ignore them.
  function automatic bit [191:0] pack_context(context_t c);
    bit [191:0] data;
    data[31:0]    = c.rkey;
    data[79:32]   = c.base;
    data[111:80]  = c.length;
    data[114:112] = c.rights;
    data[117:115] = c.mtu_code;
    data[118]     = c.valid;
    data[127:119] = rng32();
    data[151:128] = c.expected_psn;
    data[175:152] = c.msn;
    data[177:176] = c.seq_state;
    data[178]     = c.nak;
    data[191:179] = rng32();
    return data;
  endfunction

  function automatic context_t unpack_context(bit [191:0] data);
    context_t c;
    c.rkey         = data[31:0];
    c.base         = data[79:32];
    c.length       = data[111:80];
    c.rights       = data[114:112];
    c.mtu_code     = data[117:115];
    c.valid        = data[118];
    c.expected_psn = data[151:128];
    c.msn          = data[175:152];
    c.seq_state    = data[177:176];
    c.nak          = data[178];
    return c;
  endfunction

  function automatic string context_text(context_t c);
    return $sformatf("valid %0d rkey %h base %h len %h rights %b mtu %0d epsn %h msn %h seq %0d nak %0d",
                     c.valid, c.rkey, c.base, c.length, c.rights, c.mtu_code, c.expected_psn, c.msn, c.seq_state, c.nak);
  endfunction

  // PACKET DESCRIPTION
  // The error fields default to a well-formed packet.
  typedef struct {
    bit [7:0]  opcode;
    bit [23:0] qp;
    bit [23:0] psn;
    bit        solicited;
    bit        ack_req;
    bit [1:0]  pad;
    bit [63:0] va;
    bit [31:0] rkey;
    bit [31:0] dma_len;
    int        payload;
    bit [7:0]  version;       // byte 0
    int        total_delta;   // added to the IPv4 total length
    bit [15:0] fragment;      // bytes 6 and 7
    bit [7:0]  protocol;
    bit [15:0] udp_port;
    bit [3:0]  tver;
    bit        bad_icrc;
    int        cut;           // keep only this many bytes, 0 for all
  } packet_t;

  function automatic packet_t packet_default(bit [7:0] opcode, bit [23:0] qp, bit [23:0] psn, int payload);
    packet_t p;
    p.opcode      = opcode;
    p.qp          = qp;
    p.psn         = psn;
    p.solicited   = rng32() % 2;
    p.ack_req     = rng32() % 2;
    p.pad         = 0;
    p.va          = 0;
    p.rkey        = 0;
    p.dma_len     = 0;
    p.payload     = payload;
    p.version     = 8'h45;
    p.total_delta = 0;
    p.fragment    = chance(50) ? 16'h4000 : 16'h0000;
    p.protocol    = 8'd17;
    p.udp_port    = 16'd4791;
    p.tver        = 0;
    p.bad_icrc    = 0;
    p.cut         = 0;
    return p;
  endfunction

  function automatic int packet_length(packet_t p);
    return header_bytes(p.opcode) + p.payload + p.pad + 4;
  endfunction

  function automatic byte_q_t build_packet(packet_t p);
    byte_q_t b;
    int      length = packet_length(p);
    int      total = length + p.total_delta;
    bit [31:0] icrc;
    int      at;

    for (int i = 0; i < length; i++)
      b.push_back(rng32());

    // IPV4
    b[0] = p.version;
    b[2] = total[15:8];
    b[3] = total[7:0];
    b[6] = p.fragment[15:8];
    b[7] = p.fragment[7:0];
    b[9] = p.protocol;

    // UDP
    b[22] = p.udp_port[15:8];
    b[23] = p.udp_port[7:0];
    b[24] = (length - 20) >> 8;
    b[25] = (length - 20) & 8'hFF;

    // BTH
    b[28] = p.opcode;
    b[29] = {p.solicited, b[29][6], p.pad, p.tver};
    b[33] = p.qp[23:16];
    b[34] = p.qp[15:8];
    b[35] = p.qp[7:0];
    b[36] = {p.ack_req, b[36][6:0]};
    b[37] = p.psn[23:16];
    b[38] = p.psn[15:8];
    b[39] = p.psn[7:0];

    // RETH
    at = 40;
    if (op_has_reth(p.opcode)) begin
      for (int i = 0; i < 8; i++)
        b[at + i] = p.va[63 - 8 * i -: 8];
      for (int i = 0; i < 4; i++)
        b[at + 8 + i] = p.rkey[31 - 8 * i -: 8];
      for (int i = 0; i < 4; i++)
        b[at + 12 + i] = p.dma_len[31 - 8 * i -: 8];
    end

    // ICRC
    icrc = icrc_of(b, length);
    if (p.bad_icrc)
      icrc ^= 32'h1 << (rng32() % 32);
    for (int i = 0; i < 4; i++)
      b[length - 4 + i] = icrc[8 * i +: 8];

    if (p.cut > 0)
      while (b.size() > p.cut)
        void'(b.pop_back());
    return b;
  endfunction

  // PARSED PACKET
  typedef struct {
    bit        malformed;
    bit        icrc_ok;
    bit [7:0]  opcode;
    bit [23:0] qp;
    bit [23:0] psn;
    bit        solicited;
    bit        ack_req;
    bit        has_reth;
    bit        has_imm;
    bit [63:0] va;
    bit [31:0] rkey;
    bit [31:0] dma_len;
    int        payload;
  } info_t;

  // The parser reads every field from the bytes alone, whatever the builder meant.
  function automatic info_t parse_packet(byte_q_t b, int length, bit count_ok, int segments);
    info_t     info;
    bit [15:0] total;
    int        header;
    int        pad;

    info.malformed = 1;
    info.icrc_ok   = 0;
    info.payload   = 0;
    if (!count_ok || segments < 2 || length < 44)
      return info;

    info.opcode    = b[28];
    info.qp        = {b[33], b[34], b[35]};
    info.psn       = {b[37], b[38], b[39]};
    info.solicited = b[29][7];
    info.ack_req   = b[36][7];
    info.has_reth  = op_has_reth(info.opcode);
    info.has_imm   = op_has_imm(info.opcode);
    pad            = b[29][5:4];
    header         = 40 + (info.has_reth ? 16 : 0) + (info.has_imm ? 4 : 0);
    total          = {b[2], b[3]};
    if (length >= 56) begin
      info.va      = {b[40], b[41], b[42], b[43], b[44], b[45], b[46], b[47]};
      info.rkey    = {b[48], b[49], b[50], b[51]};
      info.dma_len = {b[52], b[53], b[54], b[55]};
    end

    if (b[0] != 8'h45)
      return info;
    if (int'(total) != length || total > 16'd8192)
      return info;
    if ({b[6][5:0], b[7]} != 14'd0)
      return info;
    if (b[9] != 8'd17)
      return info;
    if ({b[22], b[23]} != 16'd4791)
      return info;
    if (info.opcode > 8'h0C)
      return info;
    if (b[29][3:0] != 4'd0)
      return info;
    if (length < header + 4 + pad)
      return info;

    info.malformed = 0;
    info.payload   = length - header - pad - 4;
    info.icrc_ok   = icrc_of(b, length) == {b[length - 1], b[length - 2], b[length - 3], b[length - 4]};
    return info;
  endfunction

  // CHECKER
  typedef struct {
    int         verdict;
    bit         push;
    bit [95:0]  descriptor;
    context_t   next;
  } outcome_t;

  function automatic bit [95:0] make_descriptor(int verdict, info_t p, context_t old_state, context_t new_state);
    bit [95:0] d = '0;
    d[3:0]   = verdict;
    d[11:4]  = p.opcode;
    d[35:12] = (verdict == V_GAP) ? old_state.expected_psn : p.psn;  // GAP names the expected PSN
    d[44:36] = p.qp[8:0];
    d[68:45] = new_state.msn;
    d[81:69] = p.payload;
    d[82]    = old_state.nak;
    d[83]    = p.solicited;
    d[84]    = p.ack_req;
    d[85]    = p.has_imm;
    d[88:86] = old_state.mtu_code;
    return d;
  endfunction

  function automatic string descriptor_text(bit [95:0] d);
    return $sformatf("verdict %s opcode %h psn %h qp %0d msn %h payload %0d nak_was %0d se %0d ack %0d imm %0d mtu %0d spare %h",
                     verdict_name(d[3:0]), d[11:4], d[35:12], d[44:36], d[68:45], d[81:69], d[82], d[83], d[84],
                     d[85], d[88:86], d[95:89]);
  endfunction

  function automatic bit order_ok(bit [7:0] opcode, bit [1:0] state);
    if (op_is_first_or_only(opcode))
      return state == SEQ_IDLE;
    if (opcode inside {SEND_MIDDLE, SEND_LAST, SEND_LAST_IMM})
      return state == SEQ_SEND;
    return state == SEQ_WRITE;
  endfunction

  function automatic bit request_invalid(info_t p, int mtu);
    if (p.has_reth && p.dma_len > 32'h8000_0000)
      return 1;
    case (p.opcode)
      SEND_FIRST, SEND_MIDDLE, WRITE_FIRST, WRITE_MIDDLE:
        return p.payload != mtu;
      SEND_LAST, SEND_LAST_IMM, WRITE_LAST, WRITE_LAST_IMM:
        return p.payload == 0 || p.payload > mtu;
      SEND_ONLY, SEND_ONLY_IMM:
        return p.payload > mtu;
      WRITE_ONLY, WRITE_ONLY_IMM:
        return longint'(p.payload) != longint'(p.dma_len) || p.payload > mtu;
      READ_REQUEST:
        return p.payload != 0;
      default:
        return 1;
    endcase
  endfunction

  function automatic bit access_fails(info_t p, context_t c);
    bit [49:0] va_end;
    bit [49:0] region_end;
    if (!p.has_reth || p.dma_len == 0)
      return 0;
    if (p.opcode == READ_REQUEST && !c.rights[1])
      return 1;
    if (p.opcode != READ_REQUEST && !c.rights[0])
      return 1;
    if (p.rkey != c.rkey)
      return 1;
    if (p.va[63:48] != 0)
      return 1;
    if (p.va[47:0] < c.base)
      return 1;
    va_end     = 50'(p.va[47:0]) + 50'(p.dma_len);
    region_end = 50'(c.base) + 50'(c.length);
    return va_end > region_end;
  endfunction

  // Judge a well-formed packet with a good ICRC and a 9-bit QP against one context.
  function automatic outcome_t judge(info_t p, context_t c, bit queue_full);
    outcome_t  o;
    bit [23:0] distance;
    int        mtu = mtu_bytes(c.mtu_code);

    o.next = c;
    o.push = 0;
    o.descriptor = '0;
    if (!c.valid) begin
      o.verdict = V_INVALID_QP;
      return o;
    end

    distance = p.psn - c.expected_psn;
    if (distance == 0) begin
      if (!order_ok(p.opcode, c.seq_state))
        o.verdict = V_OPCODE_ORDER;
      else if (request_invalid(p, mtu))
        o.verdict = V_INVALID_REQUEST;
      else if (access_fails(p, c))
        o.verdict = V_ACCESS;
      else
        o.verdict = V_PASS;
    end
    else if (distance < 24'h80_0000)
      o.verdict = V_GAP;
    else
      o.verdict = V_DUPLICATE;

    if (queue_full) begin
      o.verdict = V_NO_SPACE;
      return o;
    end

    if (o.verdict == V_GAP)
      o.next.nak = 1;
    if (o.verdict == V_PASS) begin
      bit [31:0] count = 1;
      if (p.opcode == READ_REQUEST && p.dma_len != 0)
        count = (p.dma_len + mtu - 1) / mtu;
      o.next.expected_psn = c.expected_psn + count[23:0];
      o.next.nak = 0;
      if (p.opcode == SEND_FIRST)
        o.next.seq_state = SEQ_SEND;
      else if (p.opcode == WRITE_FIRST)
        o.next.seq_state = SEQ_WRITE;
      else if (op_is_last_or_only(p.opcode))
        o.next.seq_state = SEQ_IDLE;
      if (op_is_last_or_only(p.opcode) || p.opcode == READ_REQUEST)
        o.next.msn = c.msn + 1;
    end
    o.push = 1;
    o.descriptor = make_descriptor(o.verdict, p, c, o.next);
    return o;
  endfunction

  // CONTEXT STORE WITH LOAD WINDOWS
  // For a packet that overlaps a load, we keep the old context and the loaded one side by side.
  typedef struct {
    int       verdict;
    bit       push;
    bit [95:0] descriptor;
    context_t next;
    int       chain;          // 0 old context, 1 loaded context, 2 context changed
  } choice_t;

  class context_store;
    context_t current[512];
    bit       pending[512];
    int       accepted_at[512];
    int       written_at[512];
    context_t loaded[512];

    function new();
      for (int q = 0; q < 512; q++) begin
        current[q] = '0;
        pending[q] = 0;
      end
    endfunction

    function void reset();
      for (int q = 0; q < 512; q++) begin
        current[q].valid = 0;
        pending[q] = 0;
      end
    endfunction

    function void settle(int q);
      if (pending[q]) begin
        current[q] = loaded[q];
        pending[q] = 0;
      end
    endfunction

    function void accept(int q, context_t c, int cycle);
      settle(q);
      pending[q]     = 1;
      accepted_at[q] = cycle;
      written_at[q]  = -1;
      loaded[q]      = c;
    endfunction

    function void written(int q, int cycle);
      if (pending[q] && written_at[q] < 0)
        written_at[q] = cycle;
    endfunction

    // The context a new packet of q will meet once every load has settled
    function context_t latest(int q);
      return pending[q] ? loaded[q] : current[q];
    endfunction

    function void choices(info_t p, int header_cycle, int end_cycle, bit queue_full, ref choice_t list[$]);
      int      q = p.qp[8:0];
      choice_t c;
      outcome_t o;
      list.delete();
      if (pending[q] && written_at[q] >= 0 && header_cycle >= written_at[q])
        settle(q);
      if (!pending[q] || end_cycle <= accepted_at[q] - 8) begin
        o = judge(p, current[q], queue_full);
        c = '{o.verdict, o.push, o.descriptor, o.next, 0};
        list.push_back(c);
        return;
      end
      o = judge(p, current[q], queue_full);
      c = '{o.verdict, o.push, o.descriptor, o.next, 0};
      list.push_back(c);
      o = judge(p, loaded[q], queue_full);
      c = '{o.verdict, o.push, o.descriptor, o.next, 1};
      list.push_back(c);
      c = '{V_CONTEXT_CHANGED, 0, '0, current[q], 2};
      list.push_back(c);
    endfunction

    function void apply(int q, choice_t c);
      if (c.chain == 0)
        current[q] = c.next;
      else if (c.chain == 1)
        loaded[q] = c.next;
    endfunction
  endclass

  // STIMULUS SEGMENTS
  localparam int SEG_DATA   = 0;
  localparam int SEG_ALIGN0 = 1;
  localparam int SEG_ALIGN1 = 2;
  localparam int SEG_BUBBLE = 3;

  typedef struct {
    int         kind;
    bit [255:0] data;
    bit         start;
    bit         stop;
    bit [5:0]   count;
    int         tag;
  } segment_t;

  typedef struct {
    int         qp;
    bit [191:0] data;
  } load_t;

  function automatic bit [255:0] noise_segment();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = rng32();
    return value;
  endfunction

  // STIMULUS GENERATOR
  // It also keeps its own view of each QP, which need not match the block, since the model judges what is sent.
  class stimulus;
    segment_t  segments[$];
    load_t     load_queue[$];
    int        intent_verdict[int];
    int        intent_msn[int];
    int        intent_psn[int];
    int        intent_nak[int];
    int        next_tag = 1;
    context_t  gen_context[512];
    bit [23:0] gen_psn[512];
    int        gen_message[512];     // 0 none, 1 SEND, 2 WRITE
    int        traffic_qps[$];
    int        last_tag[512];        // newest packet pushed for each QP

    function new();
      for (int q = 0; q < 512; q++) begin
        last_tag[q] = 0;
        gen_psn[q] = 0;
        gen_message[q] = 0;
        gen_context[q] = '0;
      end
    endfunction

    function context_t random_context(bit [2:0] mtu_code);
      context_t c;
      c.rkey = rng32();
      c.base = {rng32(), rng32()} & 48'h7FFF_FFFF_F000;
      c.length = 32'h0010_0000 + (rng32() & 32'h000F_F000);
      c.rights = 3'b011 | (rng32() & 3'b100);
      c.mtu_code = mtu_code;
      c.valid = 1;
      c.expected_psn = rng32();
      c.msn = rng32();
      c.seq_state = SEQ_IDLE;
      c.nak = 0;
      return c;
    endfunction

    function void queue_load(int qp, context_t c);
      load_t load;
      load.qp = qp;
      load.data = pack_context(c);
      load_queue.push_back(load);
      gen_context[qp] = c;
      gen_psn[qp] = c.expected_psn;
      gen_message[qp] = c.seq_state;
    endfunction

    // A load for a QP with traffic in flight lands far from its PSN, so the old and new contexts give different verdicts.
    function context_t window_context(int qp, bit [2:0] mtu_code);
      context_t c = random_context(mtu_code);
      c.expected_psn = gen_psn[qp] + 24'h80_0000 + rng_range(1, 1000);
      c.nak = 1;
      return c;
    endfunction

    function void push_bytes(byte_q_t b, int tag, int align, int keep_segments, int bad_count);
      int total = (b.size() + 31) / 32;
      int last = b.size() - 32 * (total - 1);
      segment_t item;
      if (align == 0)
        segments.push_back('{SEG_ALIGN0, '0, 0, 0, 0, 0});
      else if (align == 1)
        segments.push_back('{SEG_ALIGN1, '0, 0, 0, 0, 0});
      if (keep_segments > 0 && keep_segments < total)
        total = keep_segments;
      else
        keep_segments = 0;
      if (b.size() >= 36 && tag > 0)
        last_tag[{b[34][0], b[35]}] = tag;
      for (int i = 0; i < total; i++) begin
        item.kind = SEG_DATA;
        item.data = noise_segment();
        for (int k = 0; k < 32 && 32 * i + k < b.size(); k++)
          item.data[8 * k +: 8] = b[32 * i + k];
        item.start = i == 0;
        item.stop = keep_segments == 0 && i == total - 1;
        item.count = item.stop ? (bad_count >= 0 ? bad_count : last) : rng32();
        item.tag = tag;
        segments.push_back(item);
      end
    endfunction

    function int send(packet_t p, int align = -1, int verdict = V_NONE);
      int tag = next_tag++;
      push_bytes(build_packet(p), tag, align, 0, -1);
      if (verdict != V_NONE)
        intent_verdict[tag] = verdict;
      return tag;
    endfunction

    function void push_idle(int count);
      for (int i = 0; i < count; i++)
        segments.push_back('{SEG_DATA, noise_segment(), 0, 0, rng32(), 0});
    endfunction

    function void push_bubble();
      segments.push_back('{SEG_BUBBLE, '0, 0, 0, 0, 0});
    endfunction

    function void push_orphan();
      int align = rng_range(0, 2);
      if (align < 2)
        segments.push_back('{align == 0 ? SEG_ALIGN0 : SEG_ALIGN1, '0, 0, 0, 0, 0});
      segments.push_back('{SEG_DATA, noise_segment(), 0, 1, rng_range(1, 32), 0});
    endfunction

    // Segments with random flags and counts, some carrying the start of a real header
    function void push_chaos(int count, int qp);
      byte_q_t header = build_packet(valid_only(qp, 64));
      for (int i = 0; i < count; i++) begin
        segment_t item = '{SEG_DATA, noise_segment(), chance(30), chance(30), rng32(), 0};
        if (item.start && chance(60))
          for (int k = 0; k < 32; k++)
            item.data[8 * k +: 8] = header[k];
        else if (chance(40))
          for (int k = 0; k < 32; k++)
            item.data[8 * k +: 8] = header[32 + k];
        if (chance(70))
          item.count = rng_range(1, 32);
        segments.push_back(item);
      end
    endfunction

    // Packets that pass against the generator's view of the context
    function packet_t valid_only(int qp, int payload_limit);
      context_t  c = gen_context[qp];
      int        mtu = mtu_bytes(c.mtu_code);
      int        limit = payload_limit < mtu ? payload_limit : mtu;
      int        pick = rng_range(0, 3);
      packet_t   p;
      bit [7:0]  opcodes[4] = '{SEND_ONLY, SEND_ONLY_IMM, WRITE_ONLY, WRITE_ONLY_IMM};
      int        payload = rng_range(0, limit);
      p = packet_default(opcodes[pick], qp, gen_psn[qp], payload);
      if (op_has_reth(p.opcode)) begin
        p.rkey = c.rkey;
        p.dma_len = payload;
        p.va = c.base + rng_range(0, 4096);
      end
      p.pad = (4 - payload % 4) % 4;
      gen_psn[qp]++;
      return p;
    endfunction

    function packet_t valid_read(int qp, bit [31:0] dma_len);
      context_t c = gen_context[qp];
      packet_t  p = packet_default(READ_REQUEST, qp, gen_psn[qp], 0);
      int       mtu = mtu_bytes(c.mtu_code);
      p.rkey = c.rkey;
      p.dma_len = dma_len;
      p.va = c.base + rng_range(0, 4096);
      gen_psn[qp] += dma_len == 0 ? 1 : (dma_len + mtu - 1) / mtu;
      return p;
    endfunction

    // One packet of a multi-packet message, continuing whatever the QP has in progress
    function packet_t message_packet(int qp);
      context_t c = gen_context[qp];
      int       mtu = mtu_bytes(c.mtu_code);
      packet_t  p;
      if (gen_message[qp] == 0) begin
        bit write = chance(50);
        p = packet_default(write ? WRITE_FIRST : SEND_FIRST, qp, gen_psn[qp], mtu);
        if (write) begin
          p.rkey = c.rkey;
          p.dma_len = mtu * rng_range(2, 3);
          p.va = c.base;
        end
        gen_message[qp] = write ? 2 : 1;
      end
      else begin
        bit last = chance(50);
        bit imm = chance(50);
        int payload = last ? rng_range(1, mtu) : mtu;
        if (gen_message[qp] == 1)
          p = packet_default(last ? (imm ? SEND_LAST_IMM : SEND_LAST) : SEND_MIDDLE, qp, gen_psn[qp], payload);
        else
          p = packet_default(last ? (imm ? WRITE_LAST_IMM : WRITE_LAST) : WRITE_MIDDLE, qp, gen_psn[qp], payload);
        p.pad = (4 - payload % 4) % 4;
        if (last)
          gen_message[qp] = 0;
      end
      gen_psn[qp]++;
      return p;
    endfunction

    // The generator's view of a QP after its last packet in flight has its verdict
    function void resync(int qp, context_t c);
      gen_psn[qp] = c.expected_psn;
      gen_message[qp] = c.seq_state;
    endfunction

    // A random packet with the given chance of an error of some kind

    function void random_packet(int qp, int error_percent, int payload_limit);
      packet_t   p;
      int        kind = rng_range(0, 99);
      int        align = chance(30) ? rng_range(0, 1) : -1;
      byte_q_t   b;
      int        tag = next_tag++;
      bit [23:0] psn_before = gen_psn[qp];
      int        message_before = gen_message[qp];
      bit        injected = 0;

      if (gen_message[qp] != 0 || kind >= 70)
        p = message_packet(qp);
      else if (kind < 55)
        p = valid_only(qp, payload_limit);
      else
        p = valid_read(qp, chance(10) ? 0 : rng_range(1, 20000));

      if (chance(8)) begin
        p.psn = p.psn - rng_range(1, 6);
        injected = 1;
      end
      else if (chance(5)) begin
        p.psn = p.psn + rng_range(1, 6);
        injected = 1;
      end

      if (chance(error_percent)) begin
        injected = 1;
        case (rng_range(0, 19))
          0:  p.version = chance(50) ? 8'h46 : 8'h65;
          1:  p.total_delta = chance(50) ? 1 : -1;
          2:  p.fragment = chance(50) ? 16'h2000 : 16'h0001 << rng_range(0, 12);
          3:  p.protocol = 8'd6;
          4:  p.udp_port = chance(50) ? 16'd4790 : 16'd4792;
          5:  p.opcode = rng_range(8'h0D, 8'hFF);
          6:  p.tver = rng_range(1, 15);
          7, 8, 9: p.bad_icrc = 1;
          10: p.qp[23:9] = rng_range(1, 32767);
          11: p.qp = rng_range(400, 511);
          12: p.cut = rng_range(33, 43);
          13: begin
            p = packet_default(WRITE_FIRST, qp, psn_before, 256);
            p.cut = rng_range(41, 59);
          end
          14: p.rkey = ~p.rkey;
          15: p.va = p.va - 48'h10_0000;
          16: begin
            p = packet_default(READ_REQUEST, qp, psn_before, 0);
            p.rkey = gen_context[qp].rkey;
            p.va = gen_context[qp].base + gen_context[qp].length - 8;
            p.dma_len = 16;
          end
          17: begin
            p = packet_default(WRITE_ONLY, qp, psn_before, 8);
            p.rkey = gen_context[qp].rkey;
            p.va = gen_context[qp].base;
            p.dma_len = rng_range(9, 64);
          end
          default: p.bad_icrc = 1;
        endcase
      end

      b = build_packet(p);
      if (chance(error_percent / 4 + 1) && error_percent > 0) begin
        push_bytes(b, tag, align, 0, chance(50) ? 0 : rng_range(33, 63));
        injected = 1;
      end
      else if (chance(error_percent / 4) && b.size() > 64) begin
        push_bytes(b, tag, align, rng_range(1, (b.size() + 31) / 32 - 1), -1);
        injected = 1;
      end
      else
        push_bytes(b, tag, align, 0, -1);

      // a packet that is meant to fail leaves the QP where it was
      if (injected) begin
        gen_psn[qp] = psn_before;
        gen_message[qp] = message_before;
      end
      if (chance(error_percent / 5))
        push_orphan();
      if (chance(error_percent / 10))
        push_chaos(rng_range(1, 4), qp);
      if (chance(10))
        push_idle(rng_range(1, 3));
    endfunction

    function void setup_traffic_qps(int count, bit mixed_mtu);
      traffic_qps.delete();
      for (int i = 0; i < count; i++) begin
        int qp;
        bit again;
        do begin
          qp = rng_range(0, 299);
          again = 0;
          foreach (traffic_qps[k])
            if (traffic_qps[k] == qp)
              again = 1;
        end while (again);
        traffic_qps.push_back(qp);
        queue_load(qp, random_context(mixed_mtu ? rng_range(0, 7) : 1));
      end
    endfunction
  endclass

  // RESET TRACKING
  // A domain leaves reset two edges after E0, so we keep the sampled reset of the last edges.
  localparam int NORMAL    = 0;
  localparam int UNCERTAIN = 1;
  localparam int RESETVAL  = 2;

  class reset_tracker;
    int       edge_count = 0;
    int       reset_edge = -1;     // Ea, first edge sampling the reset low
    int       release_edge = -1;   // E0, first edge sampling it high again
    bit       in_reset = 0;
    bit [3:0] history = 0;         // bit 0 newest

    function void sample(bit active_high);
      edge_count++;
      history = {history[2:0], active_high};
      if (!active_high && !in_reset) begin
        in_reset = 1;
        reset_edge = edge_count;
      end
      else if (active_high && in_reset) begin
        in_reset = 0;
        release_edge = edge_count;
      end
    endfunction

    // Outputs are free for three edges after Ea, then hold reset values until E0 + 2.
    function int phase();
      if (reset_edge < 0)
        return UNCERTAIN;
      if (edge_count >= reset_edge && (in_reset || edge_count < release_edge + 2))
        return edge_count < reset_edge + 3 ? UNCERTAIN : RESETVAL;
      return NORMAL;
    endfunction
  endclass

  // MACRO ACCESSES
  // A header that passes these rules makes a lookup on its second segment, whatever its end brings.
  function automatic bit header_makes_lookup(byte_q_t b);
    bit [7:0]  opcode = b[28];
    bit [15:0] total = {b[2], b[3]};
    int        least = header_bytes(opcode) + 4 + b[29][5:4];
    if (b[0] != 8'h45 || {b[6][5:0], b[7]} != 14'd0 || b[9] != 8'd17 || {b[22], b[23]} != 16'd4791)
      return 0;
    if (opcode > 8'h0C || b[29][3:0] != 4'd0)
      return 0;
    return total <= 16'd8192 && int'(total) >= least;
  endfunction

  // Macro slots: static bank 0 low and high, static bank 1 low and high, hot banks 0 to 3
  localparam int MACROS = 8;
  localparam string MACRO_NAMES[MACROS] = '{"u_static_b0_lo", "u_static_b0_hi", "u_static_b1_lo", "u_static_b1_hi",
                                            "u_hot_b0", "u_hot_b1", "u_hot_b2", "u_hot_b3"};

  class access_model;
    int static_reads[2];
    int static_writes[2];
    int hot_reads[4];
    int hot_writes[4];

    function new();
      clear();
    endfunction

    function void clear();
      static_reads = '{default: 0};
      static_writes = '{default: 0};
      hot_reads = '{default: 0};
      hot_writes = '{default: 0};
    endfunction

    function void lookup(int qp);
      static_reads[qp % 2]++;
      hot_reads[qp % 4]++;
    endfunction

    function void writeback(int qp);
      hot_writes[qp % 4]++;
    endfunction

    function void load(int qp);
      static_writes[qp % 2]++;
      hot_writes[qp % 4]++;
    endfunction

    function int reads_of(int slot);
      return slot < 4 ? static_reads[slot / 2] : hot_reads[slot - 4];
    endfunction

    function int writes_of(int slot);
      return slot < 4 ? static_writes[slot / 2] : hot_writes[slot - 4];
    endfunction
  endclass

  // Filled by the probes of the access build, which sit on the macro models' pins.
  class macro_probes;
    static bit present[MACROS] = '{default: 0};
    static int reads[MACROS] = '{default: 0};
    static int writes[MACROS] = '{default: 0};
    static int reset_accesses[MACROS] = '{default: 0};  // enabled while the core domain is held in reset
    static int unknown = 0;                             // probes on no known macro instance
    static int phase = UNCERTAIN;                       // core reset phase of the current cycle

    static function int attach(string path);
      foreach (MACRO_NAMES[slot]) begin
        string name = MACRO_NAMES[slot];
        for (int at = 0; at + name.len() <= path.len(); at++)
          if (path.substr(at, at + name.len() - 1) == name) begin
            present[slot] = 1;
            return slot;
          end
      end
      unknown++;
      return -1;
    endfunction

    // Enables in reset are known whatever was lost, so they add up over the whole run.
    static function void clear();
      reads = '{default: 0};
      writes = '{default: 0};
    endfunction

    static function void sample(int slot, bit read, bit write);
      if (slot < 0 || !(read || write))
        return;
      if (phase == RESETVAL)
        reset_accesses[slot]++;
      else if (phase == NORMAL) begin
        if (read)
          reads[slot]++;
        if (write)
          writes[slot]++;
      end
    endfunction

    static function bit any();
      foreach (present[slot])
        if (present[slot])
          return 1;
      return 0;
    endfunction
  endclass

  // PACKET RECORD
  class packet_record;
    int      id;
    int      tag;
    byte_q_t bytes;
    int      segments;
    int      length;
    bit      count_ok;
    int      start_cycle;
    int      header_cycle;
    int      end_cycle;
    info_t   info;
  endclass

endpackage
