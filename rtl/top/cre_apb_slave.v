// ============================================================================
// cre_apb_slave.v : APB side of the register bridge
// ============================================================================

module cre_apb_slave (
    input             pclk,
    input             reset,
    input             psel,
    input             penable,
    input             pwrite,
    input      [11:0] paddr,
    input      [31:0] pwdata,
    output reg [31:0] prdata,
    output reg        pready,
    output reg        pslverr,

    input             core_running,
    output reg        request_toggle,
    output reg [11:0] address_hold,
    output reg [31:0] wdata_hold,
    output reg        write_hold,
    input             ack_toggle,
    input      [31:0] result_data,
    input             result_error
);

    reg waiting;

    wire access  = psel & penable & ~pready & ~waiting;
    wire settled = (ack_toggle == request_toggle);

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    // A request is sent only when the previous acknowledge has returned, so
    // an acknowledge that arrives late is never taken for the next access.
    always @(posedge pclk) begin
        if (reset) begin
            waiting        <= 1'b0;
            request_toggle <= 1'b0;
            pready         <= 1'b0;
            pslverr        <= 1'b0;
            prdata         <= 32'd0;
        end else begin
            pready <= 1'b0;
            if (access && !core_running) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
                prdata  <= 32'd0;
            end else if (access && settled) begin
                request_toggle <= ~request_toggle;
                waiting        <= 1'b1;
            end else if (waiting && settled) begin
                waiting <= 1'b0;
                pready  <= 1'b1;
                pslverr <= result_error;
                prdata  <= result_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------

    always @(posedge pclk) begin
        if (access && core_running && settled) begin
            address_hold <= paddr;
            wdata_hold   <= pwdata;
            write_hold   <= pwrite;
        end
    end

endmodule
