// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [63:0] wdata_in,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             wclk,
    input             rclk
);

    reg [63:0] memory [0:127];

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
        for (start_index = 0; start_index < 128; start_index = start_index + 1) begin
            memory[start_index] = {$random(start_seed), $random(start_seed)};
        end
        rdata_out = {$random(start_seed), $random(start_seed)};
    end

    // write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read port, old word on a same-cycle write
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
