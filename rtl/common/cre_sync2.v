// ============================================================================
// cre_sync2.v : two-flop level synchronizer
// ============================================================================

module cre_sync2 (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
