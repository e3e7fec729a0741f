// Context store: static and hot memories, QP-valid bits, load holding register and forwarding table.
module ctx_store
  import rxv_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  // LOOKUP AT S2
  input  logic             lookup_valid,
  input  logic [8:0]       lookup_qp,

  // CONTEXT AT S4
  output static_ctx_t      read_static,
  output hot_state_t       read_hot,
  output logic             read_qp_valid,

  // HOT WRITE-BACK AT S7
  input  logic             writeback_valid,
  input  logic [8:0]       writeback_qp,
  input  hot_state_t       writeback_state,

  // FORWARDING TABLE, AGES 2 TO 4
  output logic [2:0]       forward_valid,
  output logic [2:0][8:0]  forward_qp,
  output hot_state_t [2:0] forward_state,

  // CONTEXT LOAD
  input  logic             ctx_valid,
  input  logic [8:0]       ctx_index,
  input  logic [191:0]     ctx_data,
  output logic             ctx_ready,
  output logic             load_accept,
  output logic             load_held,
  output logic [8:0]       load_qp
);

  // LOAD HOLDING REGISTER
  logic        ready;
  logic        static_pending;
  logic        hot_pending;
  logic [8:0]  held_qp;
  static_ctx_t held_static;
  hot_state_t  held_hot;
  logic        static_write;     // held static part goes to its bank this cycle
  logic        hot_write;        // held hot part goes to its bank this cycle
  logic        static_left;
  logic        hot_left;

  assign load_accept = ctx_valid & ready;
  assign ctx_ready   = ready;
  assign load_held   = static_pending | hot_pending;
  assign load_qp     = held_qp;

  assign static_left = static_pending & ~static_write;
  assign hot_left    = hot_pending & ~hot_write;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ready          <= 1'b0;
      static_pending <= 1'b0;
      hot_pending    <= 1'b0;
    end else begin
      ready          <= ~load_accept & ~static_left & ~hot_left;
      static_pending <= load_accept | static_left;
      hot_pending    <= load_accept | hot_left;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_accept) begin
      held_qp     <= ctx_index;
      held_static <= ctx_data[127:0];
      held_hot    <= ctx_data[191:128];
    end
  end

  // BANK ARBITRATION
  logic static_bank_busy;   // lookup on the held load's static bank
  logic hot_bank_busy;      // write-back on the held load's hot bank

  assign static_bank_busy = lookup_valid & (lookup_qp[0] == held_qp[0]);
  assign hot_bank_busy    = writeback_valid & (writeback_qp[1:0] == held_qp[1:0]);
  assign static_write     = static_pending & ~static_bank_busy;
  assign hot_write        = hot_pending & ~hot_bank_busy;

  // STATIC BANKS
  logic [1:0]        static_read;
  logic [1:0]        static_load;
  logic [1:0]        static_enable;
  logic [1:0][7:0]   static_address;
  logic [1:0][127:0] static_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      static_read[bank]    = lookup_valid & (lookup_qp[0] == bank[0]);
      static_load[bank]    = static_write & (held_qp[0] == bank[0]);
      static_enable[bank]  = static_read[bank] | static_load[bank];
      static_address[bank] = static_read[bank] ? lookup_qp[8:1] : held_qp[8:1];
    end
  end

  sram_sp_256x64 u_static_b0_lo (
    .clk        (clk_core),
    .enable     (static_enable[0]),
    .write      (static_load[0]),
    .address    (static_address[0]),
    .write_data (held_static[63:0]),
    .read_data  (static_data[0][63:0])
  );

  sram_sp_256x64 u_static_b0_hi (
    .clk        (clk_core),
    .enable     (static_enable[0]),
    .write      (static_load[0]),
    .address    (static_address[0]),
    .write_data (held_static[127:64]),
    .read_data  (static_data[0][127:64])
  );

  sram_sp_256x64 u_static_b1_lo (
    .clk        (clk_core),
    .enable     (static_enable[1]),
    .write      (static_load[1]),
    .address    (static_address[1]),
    .write_data (held_static[63:0]),
    .read_data  (static_data[1][63:0])
  );

  sram_sp_256x64 u_static_b1_hi (
    .clk        (clk_core),
    .enable     (static_enable[1]),
    .write      (static_load[1]),
    .address    (static_address[1]),
    .write_data (held_static[127:64]),
    .read_data  (static_data[1][127:64])
  );

  // HOT BANKS
  logic [3:0]       hot_read;
  logic [3:0]       hot_writeback;
  logic [3:0]       hot_enable;
  logic [3:0][6:0]  hot_address;
  logic [3:0][63:0] hot_write_data;
  logic [3:0][63:0] hot_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      hot_read[bank]       = lookup_valid & (lookup_qp[1:0] == bank[1:0]);
      hot_writeback[bank]  = writeback_valid & (writeback_qp[1:0] == bank[1:0]);
      hot_enable[bank]     = hot_writeback[bank] | (hot_write & (held_qp[1:0] == bank[1:0]));
      hot_address[bank]    = hot_writeback[bank] ? writeback_qp[8:2] : held_qp[8:2];
      hot_write_data[bank] = hot_writeback[bank] ? writeback_state : held_hot;
    end
  end

  sram_1r1w_128x64 u_hot_b0 (
    .clk           (clk_core),
    .read_enable   (hot_read[0]),
    .read_address  (lookup_qp[8:2]),
    .read_data     (hot_data[0]),
    .write_enable  (hot_enable[0]),
    .write_address (hot_address[0]),
    .write_data    (hot_write_data[0])
  );

  sram_1r1w_128x64 u_hot_b1 (
    .clk           (clk_core),
    .read_enable   (hot_read[1]),
    .read_address  (lookup_qp[8:2]),
    .read_data     (hot_data[1]),
    .write_enable  (hot_enable[1]),
    .write_address (hot_address[1]),
    .write_data    (hot_write_data[1])
  );

  sram_1r1w_128x64 u_hot_b2 (
    .clk           (clk_core),
    .read_enable   (hot_read[2]),
    .read_address  (lookup_qp[8:2]),
    .read_data     (hot_data[2]),
    .write_enable  (hot_enable[2]),
    .write_address (hot_address[2]),
    .write_data    (hot_write_data[2])
  );

  sram_1r1w_128x64 u_hot_b3 (
    .clk           (clk_core),
    .read_enable   (hot_read[3]),
    .read_address  (lookup_qp[8:2]),
    .read_data     (hot_data[3]),
    .write_enable  (hot_enable[3]),
    .write_address (hot_address[3]),
    .write_data    (hot_write_data[3])
  );

  // QP-VALID BITS
  logic [QP_COUNT-1:0] qp_valid;
  logic                qp_valid_s3;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      qp_valid <= '0;
    end else if (static_write) begin
      qp_valid[held_qp] <= held_static.valid;
    end
  end

  // S3 CAPTURE
  // Only the bank select sits between the macro outputs and these flops,
  // because the data arrives about 220 ps into the cycle.
  logic [1:0] bank_s3;

  always_ff @(posedge clk_core) begin
    bank_s3       <= lookup_qp[1:0];
    qp_valid_s3   <= qp_valid[lookup_qp];
    read_static   <= static_data[bank_s3[0]];
    read_hot      <= hot_data[bank_s3];
    read_qp_valid <= qp_valid_s3;
  end

  // FORWARDING TABLE
  // A write-back on the held QP blocks the hot write, so the newest entry
  // never needs the clear.
  logic [1:0] forward_clear;

  always_comb begin
    for (int age = 0; age < 2; age++) begin
      forward_clear[age] = hot_write & (forward_qp[age] == held_qp);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      forward_valid <= '0;
    end else begin
      forward_valid[0] <= writeback_valid;
      forward_valid[1] <= forward_valid[0] & ~forward_clear[0];
      forward_valid[2] <= forward_valid[1] & ~forward_clear[1];
    end
  end

  always_ff @(posedge clk_core) begin
    forward_qp[0]    <= writeback_qp;
    forward_qp[1]    <= forward_qp[0];
    forward_qp[2]    <= forward_qp[1];
    forward_state[0] <= writeback_state;
    forward_state[1] <= forward_state[0];
    forward_state[2] <= forward_state[1];
  end

endmodule
