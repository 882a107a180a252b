// ============================================================================
// cre_bridge_core.v : core side of the register bridge
// ============================================================================

module cre_bridge_core (
    input             clk,
    input             reset,

    input             request_toggle,
    input      [11:0] apb_address,
    input      [31:0] apb_wdata,
    input             apb_write,
    output reg        ack_toggle,
    output reg [31:0] result_data,
    output reg        result_error,

    output            reg_access,
    output            reg_write,
    output     [11:0] reg_address,
    output     [31:0] reg_wdata,
    input      [31:0] reg_rdata,
    input             reg_mapped,
    input             table_command,
    input             sent_count,

    output            table_start,
    output            table_write,
    input             table_busy,
    input             table_sent,
    input             table_done,

    output reg [2:0]  config_stat_select,
    input      [31:0] status_stat_data
);

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_DECODE  = 3'd1;
    localparam [2:0] S_STAT    = 3'd2;
    localparam [2:0] S_TABLE   = 3'd3;
    localparam [2:0] S_RESPOND = 3'd4;

    // Sent counts pass the select register, the replication's read register
    // and the input register below before they are stable.
    localparam [2:0] STAT_WAIT = 3'd4;

    reg [2:0]  state;
    reg [11:0] address_q;
    reg [31:0] wdata_q;
    reg        write_q;
    reg [2:0]  wait_count;
    reg [31:0] stat_data_q;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    wire decode      = (state == S_DECODE);
    wire plain       = reg_mapped & ~(table_command & write_q) & ~(sent_count & ~write_q);
    wire table_go    = reg_mapped & table_command & write_q & ~table_busy;
    wire stat_go     = reg_mapped & sent_count & ~write_q;

    assign reg_access  = decode & plain;
    assign reg_write   = write_q;
    assign reg_address = address_q;
    assign reg_wdata   = wdata_q;
    assign table_start = decode & table_go;
    assign table_write = wdata_q[0];

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // While this side is in reset every request is taken at once. An answer
    // already sent keeps its result words, since the APB side samples them
    // two to three pclk edges after the acknowledge. A request still open is
    // answered with an error, unless it has had an effect: a computed result
    // goes out as it is, and a table write that has reached its bank is
    // carried out there, so it completes normally.
    wire open_request = (request_toggle != ack_toggle);
    wire table_kept   = (state == S_TABLE) & table_sent & write_q & wdata_q[0];

    always @(posedge clk) begin
        if (reset) begin
            state      <= S_IDLE;
            ack_toggle <= request_toggle;
            wait_count <= 3'd0;
            if (open_request && (state != S_RESPOND)) begin
                result_data  <= 32'd0;
                result_error <= ~table_kept;
            end
        end else begin
            case (state)
                S_IDLE: begin
                    if (request_toggle != ack_toggle) begin
                        state <= S_DECODE;
                    end
                end
                S_DECODE: begin
                    result_data  <= 32'd0;
                    result_error <= 1'b0;
                    if (!reg_mapped) begin
                        result_error <= 1'b1;
                        state        <= S_RESPOND;
                    end else if (stat_go) begin
                        wait_count <= STAT_WAIT;
                        state      <= S_STAT;
                    end else if (table_go) begin
                        state <= S_TABLE;
                    end else if (plain) begin
                        if (!write_q) begin
                            result_data <= reg_rdata;
                        end
                        state <= S_RESPOND;
                    end
                end
                S_STAT: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        result_data <= stat_data_q;
                        state       <= S_RESPOND;
                    end
                end
                S_TABLE: begin
                    if (table_done) begin
                        state <= S_RESPOND;
                    end
                end
                default: begin
                    ack_toggle <= ~ack_toggle;
                    state      <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    // The APB side holds these from before it toggles the request until the
    // acknowledge returns, so they are stable when taken here.
    always @(posedge clk) begin
        if ((state == S_IDLE) && (request_toggle != ack_toggle)) begin
            address_q <= apb_address;
            wdata_q   <= apb_wdata;
            write_q   <= apb_write;
        end
    end

    // ------------------------------------------------------------------------
    // Sent count read
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            config_stat_select <= 3'd0;
            stat_data_q        <= 32'd0;
        end else begin
            stat_data_q <= status_stat_data;
            if (decode) begin
                config_stat_select <= address_q[4:2];
            end
        end
    end

endmodule
