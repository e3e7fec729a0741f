// Register decode on clk_reg and its handshake into clk_core.
module reg_bridge
  import rxv_pkg::*;
#(
  parameter int DESC_DEPTH = 8
) (
  // REGISTER DOMAIN
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        rst_core_n,     // core reset pin, synchronized to clk_reg here

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_reg_n,      // register reset pin, synchronized to clk_core here

  input  logic        scan_mode,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // STATUS
  input  logic        load_held,
  input  logic [4:0]  desc_count,

  // EVENT COUNTERS
  output logic [3:0]  counter_index,
  output logic        counter_clear,
  input  logic [31:0] counter_value
);

  // OPERATIONS, ONE-HOT
  localparam int OP_ID            = 0;
  localparam int OP_PARAMS        = 1;
  localparam int OP_STATUS        = 2;
  localparam int OP_COUNTER_READ  = 3;
  localparam int OP_COUNTER_CLEAR = 4;
  localparam int OPS              = 5;

  localparam logic [31:0] PARAMS_VALUE = {16'(QP_COUNT), 11'd0, 5'(DESC_DEPTH)};

  // REGISTER SIDE RESET
  // A core reset holds this side too, so an access that arrives meanwhile
  // waits with reg_req high until the core leaves reset.
  logic core_reset_in_reg;
  logic reg_side_rst;

  reset_sync u_core_rst_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (core_reset_in_reg)
  );

  assign reg_side_rst = rst_reg | core_reset_in_reg;

  // CORE SIDE RESET
  logic reg_reset_in_core;
  logic core_side_rst;

  reset_sync u_reg_rst_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out   (reg_reset_in_core)
  );

  assign core_side_rst = rst_core | reg_reset_in_core;

  // ADDRESS DECODE
  logic           counter_hit;
  logic [OPS-1:0] operation;

  assign counter_hit = (reg_addr[15:6] == REG_COUNTER0[15:6]) & (reg_addr[1:0] == 2'd0);

  always_comb begin
    operation                   = '0;
    operation[OP_ID]            = ~reg_write & (reg_addr == REG_ID);
    operation[OP_PARAMS]        = ~reg_write & (reg_addr == REG_PARAMS);
    operation[OP_STATUS]        = ~reg_write & (reg_addr == REG_STATUS);
    operation[OP_COUNTER_READ]  = ~reg_write & counter_hit;
    operation[OP_COUNTER_CLEAR] = reg_write & counter_hit;
  end

  // REGISTER SIDE HANDSHAKE
  logic           request_q;      // level to the core side
  logic [OPS-1:0] operation_q;    // held while request_q or its acknowledge is high
  logic [3:0]     index_q;
  logic           acknowledge_sync;
  logic           request_start;
  logic           request_done;

  assign request_start = reg_req & ~request_q & ~acknowledge_sync & ~reg_ack;
  assign request_done  = request_q & acknowledge_sync;

  always_ff @(posedge clk_reg) begin
    if (reg_side_rst) begin
      request_q <= 1'b0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end else if (request_done) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      operation_q <= operation;
      index_q     <= reg_addr[5:2];
    end
  end

  // REGISTER PORT OUTPUTS
  logic [31:0] read_data_q;       // core side, held while its acknowledge is high

  always_ff @(posedge clk_reg) begin
    if (reg_side_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request_done;
      reg_rdata <= request_done ? read_data_q : '0;
    end
  end

  // CROSSING
  logic request_sync;
  logic acknowledge_q;

  sync_2ff u_req_sync (
    .clk (clk_core),
    .rst (core_side_rst),
    .d   (request_q),
    .q   (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .rst (reg_side_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // CORE SIDE HANDSHAKE
  logic           access_start;
  logic           access_q;          // the access runs in this cycle
  logic [OPS-1:0] operation_core_q;
  logic [3:0]     index_core_q;

  assign access_start = request_sync & ~access_q & ~acknowledge_q;

  always_ff @(posedge clk_core) begin
    if (core_side_rst) begin
      access_q      <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_q <= access_start;
      if (access_q) begin
        acknowledge_q <= 1'b1;
      end else if (~request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_start) begin
      operation_core_q <= operation_q;
      index_core_q     <= index_q;
    end
  end

  // CORE SIDE READ AND CLEAR
  // A counter read here is the snapshot, taken in the cycle of the access.
  assign counter_index = index_core_q;
  assign counter_clear = access_q & operation_core_q[OP_COUNTER_CLEAR];

  logic [31:0] read_value;

  assign read_value = (BLOCK_ID & {32{operation_core_q[OP_ID]}})
                    | (PARAMS_VALUE & {32{operation_core_q[OP_PARAMS]}})
                    | ({19'd0, desc_count, 7'd0, load_held} & {32{operation_core_q[OP_STATUS]}})
                    | (counter_value & {32{operation_core_q[OP_COUNTER_READ]}});

  always_ff @(posedge clk_core) begin
    if (access_q) begin
      read_data_q <= read_value;
    end
  end

endmodule
