// Four-state run of the RTL that flags an unknown control output after reset.
`timescale 1ns/1ps

module x_after_reset_tb;

  // CLOCKS AND RESET LENGTHS
  localparam real CORE_PERIOD = 1.0;
  localparam real PT_PERIOD   = 1.25;
  localparam real REG_PERIOD  = 5.0;
  localparam real CORE_RESET  = 20.0;
  localparam real PT_RESET    = 5.0;
  localparam real REG_RESET   = 20.0;

  localparam int RUN_CYCLES   = 600;   // core cycles after the core reset
  localparam int REG_TIMEOUT  = 40;    // clk_reg cycles
  localparam int LOAD_TIMEOUT = 100;   // clk_core cycles

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_pt   = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pt_n   = 1'b0;
  logic         rst_reg_n  = 1'b0;

  logic         rx_valid = 1'b0;
  logic [511:0] rx_data = '0;
  logic [1:0]   rx_seg_start = '0;
  logic [1:0]   rx_seg_end = '0;
  logic [11:0]  rx_seg_bytes = '0;

  logic         tx_valid;
  logic [511:0] tx_data;
  logic [1:0]   tx_seg_start;
  logic [1:0]   tx_seg_end;
  logic [11:0]  tx_seg_bytes;
  logic [7:0]   tx_seg_verdict;

  logic         desc_valid;
  logic [95:0]  desc_data;
  logic         desc_ready = 1'b1;

  logic         ctx_valid = 1'b0;
  logic [8:0]   ctx_index = '0;
  logic [191:0] ctx_data = '0;
  logic         ctx_ready;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  rxv_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pt         (clk_pt),
    .rst_pt_n       (rst_pt_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_seg_start   (rx_seg_start),
    .rx_seg_end     (rx_seg_end),
    .rx_seg_bytes   (rx_seg_bytes),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_seg_start   (tx_seg_start),
    .tx_seg_end     (tx_seg_end),
    .tx_seg_bytes   (tx_seg_bytes),
    .tx_seg_verdict (tx_seg_verdict),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .ctx_valid      (ctx_valid),
    .ctx_index      (ctx_index),
    .ctx_data       (ctx_data),
    .ctx_ready      (ctx_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  // The three clocks start out of phase, since they are asynchronous.
  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #0.55;
    forever #(PT_PERIOD / 2) clk_pt = ~clk_pt;
  end

  initial begin
    #1.7;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // RESETS
  // Each reset is low from time 0 for exactly its minimum length.
  initial begin
    #(PT_RESET) rst_pt_n = 1'b1;
  end

  initial begin
    #(CORE_RESET) rst_core_n = 1'b1;
  end

  initial begin
    #(REG_RESET) rst_reg_n = 1'b1;
  end

  // ARMING
  // Outputs hold their reset values from the third rising edge after the
  // reset input is sampled low, so each domain is checked from there on.
  bit core_armed = 1'b0;
  bit reg_armed  = 1'b0;

  initial begin
    repeat (3) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_reg);
    reg_armed = 1'b1;
  end

  // UNKNOWN CHECK
  localparam int OUTPUTS = 7;

  function automatic string output_name(input int index);
    case (index)
      0: return "tx_valid";
      1: return "tx_seg_start";
      2: return "tx_seg_end";
      3: return "tx_seg_verdict";
      4: return "desc_valid";
      5: return "ctx_ready";
      default: return "reg_ack";
    endcase
  endfunction

  int     core_samples = 0;
  int     reg_samples  = 0;
  int     stalls       = 0;
  bit     traffic_done = 1'b0;
  int     unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknowns[index] = 0;
    end
  end

  function automatic void note_unknown(input int index, input bit unknown);
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      note_unknown(0, $isunknown(tx_valid));
      note_unknown(1, $isunknown(tx_seg_start));
      note_unknown(2, $isunknown(tx_seg_end));
      note_unknown(3, $isunknown(tx_seg_verdict));
      note_unknown(4, $isunknown(desc_valid));
      note_unknown(5, $isunknown(ctx_ready));
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_samples++;
      note_unknown(6, $isunknown(reg_ack));
    end
  end

  // TRAFFIC SEEN
  int tx_ends     = 0;
  int descriptors = 0;
  int verdicts [16];

  initial begin
    for (int code = 0; code < 16; code++) begin
      verdicts[code] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (core_armed && tx_valid === 1'b1) begin
      for (int segment = 0; segment < 2; segment++) begin
        if (tx_seg_end[segment] === 1'b1) begin
          tx_ends++;
          if (!$isunknown(tx_seg_verdict[4 * segment +: 4])) begin
            verdicts[tx_seg_verdict[4 * segment +: 4]]++;
          end
        end
      end
    end
    if (core_armed && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      descriptors++;
    end
  end

  // PACKET BUILDER
  logic [7:0] packet [0:511];
  int         packet_length;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // SEND Only to one QP with a correct ICRC unless bad_icrc is set
  task automatic build_send_only(input int qp, input int psn, input int payload, input bit bad_icrc);
    logic [31:0] crc;
    logic [7:0]  masked;

    packet_length = 40 + payload + 4;
    for (int index = 0; index < packet_length; index++) begin
      packet[index] = 8'(index * 7 + qp);
    end

    // IPv4
    packet[0]  = 8'h45;
    packet[1]  = 8'h00;
    packet[2]  = 8'(packet_length >> 8);
    packet[3]  = 8'(packet_length);
    packet[6]  = 8'h40;
    packet[7]  = 8'h00;
    packet[8]  = 8'd64;
    packet[9]  = 8'd17;

    // UDP
    packet[22] = 8'h12;
    packet[23] = 8'hB7;

    // BTH
    packet[28] = 8'h04;
    packet[29] = 8'h00;
    packet[30] = 8'hFF;
    packet[31] = 8'hFF;
    packet[32] = 8'h00;
    packet[33] = 8'h00;
    packet[34] = 8'(qp >> 8);
    packet[35] = 8'(qp);
    packet[36] = 8'h80;
    packet[37] = 8'(psn >> 16);
    packet[38] = 8'(psn >> 8);
    packet[39] = 8'(psn);

    // ICRC
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 8; index++) begin
      crc = crc_byte(crc, 8'hFF);
    end
    for (int index = 0; index < packet_length - 4; index++) begin
      masked = packet[index];
      if (index == 1 || index == 8 || index == 10 || index == 11 || index == 26 || index == 27 || index == 32) begin
        masked = 8'hFF;
      end
      crc = crc_byte(crc, masked);
    end
    crc = ~crc;
    if (bad_icrc) begin
      crc = crc ^ 32'h1;
    end
    for (int index = 0; index < 4; index++) begin
      packet[packet_length - 4 + index] = crc[8 * index +: 8];
    end
  endtask

  // STREAM DRIVER
  // Segments wait in a queue as {start, end, bytes, data} and leave two a
  // beat, segment 0 first.
  logic [264:0] segments [$];

  task automatic queue_packet();
    logic [255:0] data;
    int           offset;
    int           remaining;

    offset = 0;
    while (offset < packet_length) begin
      remaining = packet_length - offset;
      data = '0;
      for (int lane = 0; lane < 32 && lane < remaining; lane++) begin
        data[8 * lane +: 8] = packet[offset + lane];
      end
      segments.push_back({offset == 0, remaining <= 32, 7'(remaining <= 32 ? remaining : 0), data});
      offset += 32;
    end
  endtask

  task automatic queue_idle();
    segments.push_back('0);
  endtask

  task automatic send_segments();
    logic [264:0] low;
    logic [264:0] high;

    while (segments.size() > 0) begin
      low  = segments.pop_front();
      high = segments.size() > 0 ? segments.pop_front() : '0;
      @(negedge clk_core);
      rx_valid     = 1'b1;
      rx_data      = {high[255:0], low[255:0]};
      rx_seg_start = {high[264], low[264]};
      rx_seg_end   = {high[263], low[263]};
      rx_seg_bytes = {high[261:256], low[261:256]};
    end
    @(negedge clk_core);
    rx_valid     = 1'b0;
    rx_seg_start = '0;
    rx_seg_end   = '0;
  endtask

  // REGISTER ACCESS
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("stall: no reg_ack for address %h within %0d cycles", address, REG_TIMEOUT);
      stalls++;
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
  endtask

  // CONTEXT LOAD
  task automatic context_load(input int qp, input int expected_psn);
    int waited;

    @(negedge clk_core);
    ctx_valid = 1'b1;
    ctx_index = 9'(qp);
    ctx_data  = '0;
    ctx_data[31:0]    = 32'h0000_1234;        // rkey
    ctx_data[79:32]   = 48'h0000_0001_0000;   // region base
    ctx_data[111:80]  = 32'h0001_0000;        // region length
    ctx_data[114:112] = 3'b011;               // remote write and read
    ctx_data[117:115] = 3'd1;                 // 256-byte path MTU
    ctx_data[118]     = 1'b1;                 // valid
    ctx_data[151:128] = 24'(expected_psn);
    waited = 0;
    @(posedge clk_core);
    while (ctx_ready !== 1'b1 && waited < LOAD_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (ctx_ready !== 1'b1) begin
      $display("stall: context load of QP %0d not accepted within %0d cycles", qp, LOAD_TIMEOUT);
      stalls++;
    end
    @(negedge clk_core);
    ctx_valid = 1'b0;
    ctx_data  = '0;
  endtask

  // PASS-THROUGH TRAFFIC
  always @(negedge clk_pt) begin
    if (rst_pt_n) begin
      pt_in <= {18{32'(~pt_in[31:0] + 32'h9E37_79B9)}};
    end
  end

  // SEQUENCE
  initial begin
    @(posedge rst_core_n);
    repeat (50) @(negedge clk_core);

    // Registers, idle core
    register_access(1'b0, 16'h0000, '0);
    register_access(1'b0, 16'h0008, '0);

    // One loaded QP, then packets on it and on an unloaded one
    context_load(5, 100);
    repeat (10) @(negedge clk_core);

    build_send_only(5, 100, 20, 1'b0);
    queue_packet();
    build_send_only(5, 101, 20, 1'b0);
    queue_packet();
    build_send_only(9, 7, 20, 1'b0);
    queue_packet();
    queue_idle();
    build_send_only(5, 102, 20, 1'b1);
    queue_packet();
    build_send_only(5, 102, 84, 1'b0);
    queue_packet();
    send_segments();

    // Back-pressure on the descriptor queue
    repeat (20) @(negedge clk_core);
    desc_ready = 1'b0;
    for (int psn = 103; psn < 115; psn++) begin
      build_send_only(5, psn, 20, 1'b0);
      queue_packet();
    end
    send_segments();
    repeat (40) @(negedge clk_core);
    desc_ready = 1'b1;

    // Counters after traffic
    register_access(1'b0, 16'h0100, '0);
    register_access(1'b1, 16'h0104, '0);
    traffic_done = 1'b1;
  end

  // END OF RUN
  initial begin
    int total;

    @(posedge rst_core_n);
    repeat (RUN_CYCLES) @(posedge clk_core);

    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] > 0) begin
        $display("%-15s unknown in %0d samples, first at %0.3f ns", output_name(index), unknowns[index], first_unknown[index]);
      end
      total += unknowns[index];
    end
    $display("x-after-reset sampled %0d core and %0d register cycles", core_samples, reg_samples);
    $write("x-after-reset saw %0d packet ends on tx_* (verdict codes", tx_ends);
    for (int code = 0; code < 16; code++) begin
      if (verdicts[code] > 0) begin
        $write(" %0d x%0d", code, verdicts[code]);
      end
    end
    $display(") and took %0d descriptors", descriptors);

    if (core_samples < RUN_CYCLES || reg_samples < RUN_CYCLES / 10) begin
      $display("FAIL check-x-after-reset too few samples");
    end else if (total > 0) begin
      $display("FAIL check-x-after-reset %0d unknown control output samples", total);
    end else if (stalls > 0) begin
      $display("FAIL check-x-after-reset %0d handshakes stalled after reset", stalls);
    end else if (!traffic_done) begin
      $display("FAIL check-x-after-reset traffic did not finish in %0d cycles", RUN_CYCLES);
    end else begin
      $display("PASS check-x-after-reset no unknown control output in %0d samples", core_samples + reg_samples);
    end
    $finish;
  end

endmodule
