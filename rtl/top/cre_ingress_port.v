// ============================================================================
// cre_ingress_port.v : ingress link decode, word pool and bank heads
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

    // Notifications need 13 bits of their word and descriptors 60, so three
    // pool entries hold whole words and thirteen only notifications. The
    // counts are what the top's scan chains can still hold.
    localparam FULL    = 3;
    localparam SMALL   = 13;
    localparam ENTRIES = FULL + SMALL;

    integer k;
    genvar  b;
    genvar  e;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    reg ready_q;

    wire        transfer = ingress_valid & ready_q;
    wire [1:0]  opcode   = ingress_data[95:94];
    wire        push     = transfer & ~opcode[1];

    // Bits 47:46 are kept by the bank list that holds the word, bits 63:61
    // are reserved, and a notification's payload is ignored.
    wire [59:0] word = {opcode[0], ingress_data[60:48], ingress_data[45:0]};

    always @(posedge clk) begin
        if (reset) begin
            opcode_event <= 1'b0;
        end else begin
            opcode_event <= transfer & opcode[1];
        end
    end

    // ------------------------------------------------------------------------
    // Landing entry
    // ------------------------------------------------------------------------

    // A word lands in both free candidates chosen ahead of it, and its kind
    // and bank are registered beside it. The entry it keeps is linked to its
    // bank one cycle later, since the ingress pins leave little of the cycle.
    reg               land_valid;
    reg               land_descriptor;
    reg  [1:0]        land_bank;
    reg  [1:0]        land_full;
    reg  [3:0]        land_small;
    reg               land_small_open;

    reg  [ENTRIES-1:0] used;
    wire               land_to_full = land_descriptor | ~land_small_open;
    wire [3:0]         land_index   = land_to_full ? {2'b00, land_full} : land_small;
    wire [ENTRIES-1:0] landed       = land_valid ? (16'd1 << land_index) : {ENTRIES{1'b0}};
    wire [ENTRIES-1:0] busy         = used | landed;

    reg [3:0] full_free;
    reg [3:0] small_free;

    always @(*) begin
        full_free  = 4'd0;
        small_free = FULL[3:0];
        for (k = FULL - 1; k >= 0; k = k - 1) begin
            if (!busy[k]) begin
                full_free = k[3:0];
            end
        end
        for (k = ENTRIES - 1; k >= FULL; k = k - 1) begin
            if (!busy[k]) begin
                small_free = k[3:0];
            end
        end
    end

    wire               full_open    = ~&busy[FULL-1:0];
    wire               small_open   = ~&busy[ENTRIES-1:FULL];
    wire [ENTRIES-1:0] full_onehot  = {ENTRIES{full_open}} & (16'd1 << full_free);
    wire [ENTRIES-1:0] small_onehot = {ENTRIES{small_open}} & (16'd1 << small_free);
    wire [ENTRIES-1:0] capture      = ready_q ? (full_onehot | small_onehot) : {ENTRIES{1'b0}};

    always @(posedge clk) begin
        if (reset) begin
            land_valid <= 1'b0;
        end else begin
            land_valid <= push;
        end
    end

    always @(posedge clk) begin
        land_descriptor <= opcode[0];
        land_bank       <= ingress_data[47:46];
        land_full       <= full_free[1:0];
        land_small      <= small_free;
        land_small_open <= small_open;
    end

    // ------------------------------------------------------------------------
    // Heads and pool lists per bank
    // ------------------------------------------------------------------------

    // A bank's pool words form a list in arrival order behind its head
    // register. A head is empty only while its list is empty.
    reg  [3:0]            head_filled;
    reg  [3:0]            pool_filled;
    reg  [3:0]            pool_head [0:3];
    reg  [3:0]            pool_tail [0:3];
    reg  [3:0]            next [0:ENTRIES-1];

    wire [60*ENTRIES-1:0] entry_word;
    wire [4*ENTRIES-1:0]  refill_onehot;
    wire [3:0]            to_head;
    wire [3:0]            to_pool;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            wire arrive    = land_valid & (land_bank == BANK);
            wire refill    = pop[b] & pool_filled[b];
            wire single    = (pool_head[b] == pool_tail[b]);
            wire pool_left = pool_filled[b] & ~(refill & single);
            wire head_free = ~head_filled[b] | (pop[b] & ~pool_filled[b]);

            always @(posedge clk) begin
                if (reset) begin
                    head_filled[b] <= 1'b0;
                    pool_filled[b] <= 1'b0;
                end else begin
                    head_filled[b] <= refill | to_head[b] | (head_filled[b] & ~pop[b]);
                    pool_filled[b] <= pool_left | to_pool[b];
                end
            end

            always @(posedge clk) begin
                if (refill && !single) begin
                    pool_head[b] <= next[pool_head[b]];
                end else if (refill || !pool_filled[b]) begin
                    pool_head[b] <= land_index;
                end
                if (to_pool[b]) begin
                    pool_tail[b] <= land_index;
                end
            end

            // The head loads whenever it is empty or popped, from its list
            // while the list holds words and from the landed word otherwise.
            wire [3:0]         source        = pool_filled[b] ? pool_head[b] : land_index;
            wire [ENTRIES-1:0] source_onehot = 16'd1 << source;

            reg [59:0] source_word;

            always @(*) begin
                source_word = 60'd0;
                for (k = 0; k < ENTRIES; k = k + 1) begin
                    source_word = source_word | (entry_word[60*k +: 60] & {60{source_onehot[k]}});
                end
            end

            wire       head_clock;
            reg [59:0] head_word;

            cre_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (pop[b] | ~head_filled[b] | reset),
                .test_enable (scan_en),
                .gclk        (head_clock)
            );

            always @(posedge head_clock) begin
                head_word <= source_word;
            end

            assign to_head[b]                          = arrive & head_free;
            assign to_pool[b]                          = arrive & ~head_free;
            assign refill_onehot[ENTRIES*b +: ENTRIES] = refill ? source_onehot : {ENTRIES{1'b0}};
            assign head_valid[b]                       = head_filled[b];
            assign head_data[65*b +: 65]               = {head_word[59], 3'b000, head_word[58:46], BANK, head_word[45:0]};
        end
    endgenerate

    // A tail's link is written in every cycle and read only once a word has
    // been linked behind it, by the write of that cycle.
    reg [ENTRIES-1:0] tail_entry;

    always @(*) begin
        tail_entry = {ENTRIES{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            if (pool_filled[k]) begin
                tail_entry = tail_entry | (16'd1 << pool_tail[k]);
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (tail_entry[k]) begin
                next[k] <= land_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry use and ready
    // ------------------------------------------------------------------------

    wire [ENTRIES-1:0] freed = refill_onehot[0 +: ENTRIES] | refill_onehot[ENTRIES +: ENTRIES] |
                               refill_onehot[2*ENTRIES +: ENTRIES] | refill_onehot[3*ENTRIES +: ENTRIES];
    wire [ENTRIES-1:0] used_next = (used & ~freed) | ((|to_pool) ? landed : {ENTRIES{1'b0}});

    // The kind of the next word is not known, so the ready asks for a whole
    // entry beside the one that a word of this cycle may take.
    always @(posedge clk) begin
        if (reset) begin
            used    <= {ENTRIES{1'b0}};
            ready_q <= 1'b0;
        end else begin
            used    <= used_next;
            ready_q <= link_open & ~&(used_next[FULL-1:0] | (ready_q ? full_onehot[FULL-1:0] : {FULL{1'b0}}));
        end
    end

    assign ready = ready_q;

    // ------------------------------------------------------------------------
    // Pool entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire word_clock;

            cre_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (capture[e] | reset),
                .test_enable (scan_en),
                .gclk        (word_clock)
            );

            if (e < FULL) begin : g_full
                reg [59:0] word_q;

                always @(posedge word_clock) begin
                    word_q <= word;
                end

                assign entry_word[60*e +: 60] = word_q;
            end else begin : g_small
                reg [12:0] word_q;

                always @(posedge word_clock) begin
                    word_q <= word[58:46];
                end

                assign entry_word[60*e +: 60] = {1'b0, word_q, 46'd0};
            end
        end
    endgenerate

    wire unused_reserved = &{1'b0, ingress_data[93:61]};

endmodule
