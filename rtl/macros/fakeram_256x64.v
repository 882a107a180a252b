// ============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:255];

    // Simulation start: every word and the read register take random
    // contents from +memory_seed (1 by default) mixed with the instance
    // name, so a run repeats and no two memories start alike. Synthesis
    // takes the macro's own views and never reads this block.
    integer         start_seed;
    integer         start_index;
    reg [8*128-1:0] start_name;

    initial begin
        start_seed  = 1;
        start_index = $value$plusargs("memory_seed=%d", start_seed);
        $sformat(start_name, "%m");
        for (start_index = 0; start_index < 128; start_index = start_index + 1) begin
            start_seed = start_seed * 31 + start_name[8*start_index +: 8];
        end
        for (start_index = 0; start_index < 256; start_index = start_index + 1) begin
            memory[start_index] = {$random(start_seed), $random(start_seed)};
        end
        rd_out = {$random(start_seed), $random(start_seed)};
    end

    // a write returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
