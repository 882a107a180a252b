// ============================================================================
// cre_repl_statistics.v : sent word counters of the egress links
// ============================================================================

module cre_repl_statistics (
  input  wire        clk,
  input  wire        reset,
  input  wire [7:0]  sent,
  input  wire [2:0]  select,
  output reg  [31:0] count_data
);

  // ----------------------------------------------------------------------------
  // Sent counters
  // ----------------------------------------------------------------------------

  reg [8*32-1:0] sent_count;

  always @(posedge clk) begin : count_update
    integer k;
    for (k = 0; k < 8; k = k + 1) begin
      if (reset) begin
        sent_count[k*32 +: 32] <= 32'd0;
      end else if (sent[k]) begin
        sent_count[k*32 +: 32] <= sent_count[k*32 +: 32] + 32'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------

  // The select is registered at the port like every other input, so the
  // count of a link follows its select by two cycles.
  reg [2:0] select_q;

  always @(posedge clk) begin
    if (reset) begin
      select_q <= 3'd0;
    end else begin
      select_q <= select;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      count_data <= 32'd0;
    end else begin
      count_data <= sent_count[select_q*32 +: 32];
    end
  end

endmodule
