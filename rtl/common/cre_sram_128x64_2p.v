// ============================================================================
// cre_sram_128x64_2p.v : two-port 128x64 register file wrapper
// ============================================================================

module cre_sram_128x64_2p (
    input         clk,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .rdata_out (rdata),
        .wdata_in  (wdata),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (wen),
        .ren_in    (ren),
        .wclk      (clk),
        .rclk      (clk)
    );

endmodule
