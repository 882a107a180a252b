// ============================================================================
// cre_bank_feed.v : link arbiter and channel registers of one bank
// ============================================================================

module cre_bank_feed (
    input              clk,
    input              reset,
    input              scan_en,
    input      [3:0]   head_valid,
    input      [259:0] head_data,
    output     [3:0]   pop,
    input              table_request,
    input      [79:0]  table_word,
    output             table_sent,
    output             traffic_ready,
    output reg [1:0]   notify_valid,
    input      [1:0]   notify_ready,
    output reg [79:0]  notify_data,
    input              status_valid,
    input      [67:0]  status_data,
    output reg         response_valid,
    output reg [63:0]  response_data,
    output reg [3:0]   events
);

    // ------------------------------------------------------------------------
    // Bank side input registers
    // ------------------------------------------------------------------------

    reg [1:0] ready_q;

    always @(posedge clk) begin
        if (reset) begin
            ready_q        <= 2'b00;
            response_valid <= 1'b0;
            events         <= 4'd0;
        end else begin
            ready_q        <= notify_ready;
            response_valid <= status_valid;
            events         <= status_data[67:64];
        end
    end

    always @(posedge clk) begin
        if (status_valid) begin
            response_data <= status_data[63:0];
        end
    end

    assign traffic_ready = ready_q[0];

    // ------------------------------------------------------------------------
    // Link arbiter
    // ------------------------------------------------------------------------

    // A table access takes the shared data bus ahead of traffic. The bank
    // sizes its traffic ready for the words that follow its fall, so a word
    // is sent whenever the registered ready is high.
    assign table_sent = table_request & ready_q[1];

    wire traffic_open = ready_q[0] & ~table_sent;

    reg [1:0] last_grant;

    // requests rotated so that the link after the last grant comes first
    wire [7:0] doubled = {head_valid, head_valid};
    wire [3:0] rotated = doubled[last_grant + 3'd1 +: 4];

    reg [1:0] offset;

    always @(*) begin
        casez (rotated)
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            default: offset = 2'd3;
        endcase
    end

    wire [1:0] winner     = last_grant + 2'd1 + offset;
    wire       traffic_go = traffic_open & (|head_valid);

    assign pop = traffic_go ? (4'b0001 << winner) : 4'b0000;

    always @(posedge clk) begin
        if (reset) begin
            last_grant <= 2'd3;
        end else if (traffic_go) begin
            last_grant <= winner;
        end
    end

    // ------------------------------------------------------------------------
    // Channel output registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            notify_valid <= 2'b00;
        end else begin
            notify_valid <= {table_sent, traffic_go};
        end
    end

    wire [64:0] winner_word = head_data[65*winner +: 65];

    wire data_clock;

    cre_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (traffic_go | table_sent | reset),
        .test_enable (scan_en),
        .gclk        (data_clock)
    );

    always @(posedge data_clock) begin
        notify_data <= table_sent ? table_word : {15'd0, winner_word};
    end

endmodule
