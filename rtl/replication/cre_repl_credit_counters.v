// ============================================================================
// cre_repl_credit_counters.v : egress credit counters of one link
// ============================================================================

module cre_repl_credit_counters #(
  parameter CLASSES = 1
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire [4:0]           credit_init,
  input  wire                 credit_load,
  input  wire                 credit_valid,
  input  wire [2:0]           credit_port,
  input  wire                 credit_class,
  input  wire [8*CLASSES-1:0] send,
  output reg  [8*CLASSES-1:0] credit_ready,
  output reg                  credit_dropped
);

  localparam QUEUES = 8 * CLASSES;

  // ----------------------------------------------------------------------------
  // Return register
  // ----------------------------------------------------------------------------

  reg       return_valid;
  reg [2:0] return_port;
  reg       return_class;

  always @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= credit_valid;
    end
  end

  always @(posedge clk) begin
    return_port  <= credit_port;
    return_class <= credit_class;
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  // Counter q = port * CLASSES + class. The non-zero flag is a register of
  // its own, for the same reason as the drain's non-empty flag.
  reg  [QUEUES*5-1:0]  credit_count;
  reg  [QUEUES*5-1:0]  credit_count_next;
  reg  [QUEUES-1:0]    returned;
  reg  [QUEUES-1:0]    at_limit;
  wire [CLASSES+1:0]   return_queue;

  generate
    if (CLASSES == 2) begin : g_classes
      assign return_queue = {return_port, return_class};
    end else begin : g_single
      assign return_queue = return_port;
      wire unused_class = return_class;
    end
  endgenerate

  // A load wins over a send and a return in the same cycle
  always @* begin : count_step
    integer q;
    credit_dropped = 1'b0;
    for (q = 0; q < QUEUES; q = q + 1) begin
      returned[q] = return_valid & (return_queue == q[CLASSES+1:0]);
      at_limit[q] = &credit_count[q*5 +: 5];
      credit_dropped = credit_dropped | (returned[q] & at_limit[q] & ~send[q] & ~credit_load);
      credit_count_next[q*5 +: 5] = credit_count[q*5 +: 5];
      if (credit_load) begin
        credit_count_next[q*5 +: 5] = credit_init;
      end else if (returned[q] & ~send[q] & ~at_limit[q]) begin
        credit_count_next[q*5 +: 5] = credit_count[q*5 +: 5] + 5'd1;
      end else if (send[q] & ~returned[q]) begin
        credit_count_next[q*5 +: 5] = credit_count[q*5 +: 5] - 5'd1;
      end
    end
  end

  always @(posedge clk) begin : count_update
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      if (reset) begin
        credit_count[q*5 +: 5] <= credit_init;
        credit_ready[q]        <= |credit_init;
      end else begin
        credit_count[q*5 +: 5] <= credit_count_next[q*5 +: 5];
        credit_ready[q]        <= |credit_count_next[q*5 +: 5];
      end
    end
  end

endmodule
