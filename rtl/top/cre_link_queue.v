// ============================================================================
// cre_link_queue.v : two-entry queue of one link for one bank
// ============================================================================

module cre_link_queue #(
    parameter WIDTH = 65
) (
    input              clk,
    input              reset,
    input              scan_en,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             head_valid,
    output [WIDTH-1:0] head_data,
    output             room_next
);

    // ------------------------------------------------------------------------
    // Fill level
    // ------------------------------------------------------------------------

    // The ingress ready guarantees a free entry for every push, so a push
    // never meets a full queue.
    reg  [1:0] fill;
    wire [1:0] fill_next = fill + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            fill <= 2'd0;
        end else begin
            fill <= fill_next;
        end
    end

    assign head_valid = (fill != 2'd0);
    assign room_next  = ~fill_next[1];

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // The head stays in entry 0, so the distributor reads it without a mux.
    wire load_head = (push & ((fill == 2'd0) | pop)) | (pop & fill[1]);
    wire load_tail = push & (fill == 2'd1) & ~pop;

    wire head_clock;
    wire tail_clock;

    cre_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head | reset),
        .test_enable (scan_en),
        .gclk        (head_clock)
    );

    cre_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (load_tail | reset),
        .test_enable (scan_en),
        .gclk        (tail_clock)
    );

    reg [WIDTH-1:0] head_entry;
    reg [WIDTH-1:0] tail_entry;

    always @(posedge head_clock) begin
        head_entry <= fill[1] ? tail_entry : push_data;
    end

    always @(posedge tail_clock) begin
        tail_entry <= push_data;
    end

    assign head_data = head_entry;

endmodule
