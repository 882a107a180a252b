// ============================================================================
// cre_table_unit.v : table access sequencing towards the banks
// ============================================================================

module cre_table_unit (
    input              clk,
    input              reset,
    input              bridge_reset,

    input              start,
    input              start_write,
    input      [9:0]   table_group,
    input      [3:0]   table_number,
    input      [63:0]  table_data,
    output             busy,
    output             sent,
    output             done,
    output             read_valid,
    output     [63:0]  read_data,

    output     [3:0]   request,
    output reg [79:0]  table_word,
    input      [3:0]   table_sent,
    input      [3:0]   response_valid,
    input      [255:0] response_data
);

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_SEND = 2'd1;
    localparam [1:0] S_WAIT = 2'd2;

    reg [1:0] state;
    reg [1:0] bank;
    reg [3:0] request_q;
    reg       discard;

    wire response = response_valid[bank];

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------

    // An access cut by a reset of the bridge still runs to its response, so
    // the next one cannot take that response, but its read data is dropped.
    always @(posedge clk) begin
        if (reset) begin
            state     <= S_IDLE;
            bank      <= 2'd0;
            request_q <= 4'd0;
            discard   <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    discard <= 1'b0;
                    if (start) begin
                        bank      <= table_group[1:0];
                        request_q <= 4'b0001 << table_group[1:0];
                        state     <= S_SEND;
                    end
                end
                S_SEND: begin
                    discard <= discard | bridge_reset;
                    if (table_sent[bank]) begin
                        request_q <= 4'd0;
                        state     <= S_WAIT;
                    end
                end
                default: begin
                    discard <= discard | bridge_reset;
                    if (response) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Access word
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (start) begin
            table_word <= {start_write, 2'b00, table_number, table_group[9:2], 1'b0, table_data};
        end
    end

    assign busy       = (state != S_IDLE);
    assign sent       = (state == S_WAIT);
    // one flop per bank keeps the feeds' bus select short
    assign request    = request_q;
    assign done       = (state == S_WAIT) & response;
    assign read_valid = done & ~table_word[79] & ~discard & ~bridge_reset;
    assign read_data  = response_data[64*bank +: 64];

endmodule
