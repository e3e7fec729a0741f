// Descriptor queue in flops, DESC_DEPTH entries of 96 bits.
module desc_queue #(
  parameter int DESC_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_core,

  // PUSH AT THE END OF S6
  input  logic        push,
  input  logic [95:0] push_data,
  output logic        full,
  output logic [4:0]  desc_count,

  // DESCRIPTOR PORT
  output logic        desc_valid,
  output logic [95:0] desc_data,
  input  logic        desc_ready
);

  localparam int POINTER_BITS = (DESC_DEPTH > 8) ? 4 : (DESC_DEPTH > 4) ? 3 : 2;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DESC_DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    advance = (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
  endfunction

  logic [95:0]             entries [DESC_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [4:0]              count;
  logic                    take;

  // OCCUPANCY
  assign take       = desc_valid & desc_ready;
  assign full       = count == 5'(DESC_DEPTH);
  assign desc_count = count;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count + 5'(push) - 5'(take);

      if (push) begin
        write_pointer <= advance(write_pointer);
      end

      if (take) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // STORAGE
  // The pusher holds back on full, so a push never meets a full queue.
  always_ff @(posedge clk_core) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // HEAD
  assign desc_valid = count != '0;
  assign desc_data  = desc_valid ? entries[read_pointer] : '0;

endmodule
