// ============================================================================
// cre_ingress_port.v : ingress link decode and per-bank queues
// ============================================================================

module cre_ingress_port (
    input           clk,
    input           reset,
    input           scan_en,
    input           link_open,
    input           ingress_valid,
    input  [95:0]   ingress_data,
    output          ready,
    input  [3:0]    pop,
    output [3:0]    head_valid,
    output [259:0]  head_data,
    output reg      opcode_event
);

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    reg ready_q;

    wire        transfer = ingress_valid & ready_q;
    wire [1:0]  opcode   = ingress_data[95:94];
    wire [1:0]  bank     = ingress_data[47:46];
    wire        traffic  = transfer & ~opcode[1];
    wire [64:0] word     = {opcode[0], ingress_data[63:0]};

    always @(posedge clk) begin
        if (reset) begin
            opcode_event <= 1'b0;
        end else begin
            opcode_event <= transfer & opcode[1];
        end
    end

    // ------------------------------------------------------------------------
    // Queues per bank
    // ------------------------------------------------------------------------

    wire [3:0] room_next;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            cre_link_queue #(
                .WIDTH (65)
            ) u_queue (
                .clk        (clk),
                .reset      (reset),
                .scan_en    (scan_en),
                .push       (traffic & (bank == b)),
                .push_data  (word),
                .pop        (pop[b]),
                .head_valid (head_valid[b]),
                .head_data  (head_data[65*b +: 65]),
                .room_next  (room_next[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // The bank of the next word is not known ahead, so every queue of the
    // link must have an entry free.
    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= link_open & (&room_next);
        end
    end

    assign ready = ready_q;

    wire unused_reserved = &{1'b0, ingress_data[93:64]};

endmodule
