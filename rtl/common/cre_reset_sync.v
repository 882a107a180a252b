// ============================================================================
// cre_reset_sync.v : reset synchronizer with asynchronous assertion
// ============================================================================

module cre_reset_sync (
    input  clk,
    input  arst_n,
    input  test_mode,
    output rst_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // scan controls the reset directly
    assign rst_n = test_mode ? arst_n : stable;

endmodule
