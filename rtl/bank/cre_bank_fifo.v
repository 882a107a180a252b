// ============================================================================
// cre_bank_fifo.v : small register FIFO of the bank
// ============================================================================

module cre_bank_fifo #(
  parameter WIDTH        = 8,
  parameter DEPTH        = 4,
  parameter POINTER_BITS = 2,
  parameter COUNT_BITS   = 3
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire [WIDTH-1:0]      head,
  output wire                  empty,
  output wire [COUNT_BITS-1:0] count
);

  localparam integer LAST_ENTRY = DEPTH - 1;
  localparam [COUNT_BITS-1:0] ONE = 1;
  localparam [POINTER_BITS-1:0] LAST_INDEX = LAST_ENTRY[POINTER_BITS-1:0];

  reg [WIDTH-1:0]        storage [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0]   fill;

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      fill          <= {COUNT_BITS{1'b0}};
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + ONE;
      end else if (pop && !push) begin
        fill <= fill - ONE;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head  = storage[read_pointer];
  assign empty = (fill == {COUNT_BITS{1'b0}});
  assign count = fill;

endmodule
