// ============================================================================
// cre_repl_rr_arbiter.v : round-robin arbiter with one-hot grant
// ============================================================================

module cre_repl_rr_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output reg  [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] last_grant;
  reg [WIDTH-1:0] after_last;
  reg [WIDTH-1:0] masked_request;
  reg [WIDTH-1:0] masked_first;
  reg [WIDTH-1:0] plain_first;

  // ----------------------------------------------------------------------------
  // Grant
  // ----------------------------------------------------------------------------

  // Lowest request above the last grant, else the lowest request
  always @* begin : select
    integer i;
    reg     seen_last;
    reg     seen_masked;
    reg     seen_plain;
    seen_last   = 1'b0;
    seen_masked = 1'b0;
    seen_plain  = 1'b0;
    for (i = 0; i < WIDTH; i = i + 1) begin
      after_last[i]     = seen_last;
      seen_last         = seen_last | last_grant[i];
      masked_request[i] = request[i] & after_last[i];
      masked_first[i]   = masked_request[i] & ~seen_masked;
      seen_masked       = seen_masked | masked_request[i];
      plain_first[i]    = request[i] & ~seen_plain;
      seen_plain        = seen_plain | request[i];
    end
    grant = seen_masked ? masked_first : plain_first;
  end

  // ----------------------------------------------------------------------------
  // Pointer
  // ----------------------------------------------------------------------------

  // Reset value makes bit 0 the first choice
  always @(posedge clk) begin
    if (reset) begin
      last_grant <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance && (|request)) begin
      last_grant <= grant;
    end
  end

endmodule
