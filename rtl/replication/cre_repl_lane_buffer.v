// ============================================================================
// cre_repl_lane_buffer.v : input register and buffer of one bank lane
// ============================================================================

module cre_repl_lane_buffer #(
  parameter PORT_BITS = 3,
  parameter CLASSES   = 1,
  parameter BANK      = 0
) (
  input  wire                         clk,
  input  wire                         reset,
  input  wire                         scan_en,
  input  wire                         lane_valid,
  input  wire [PORT_BITS-1:0]         lane_port,
  input  wire [63:0]                  lane_copy,
  input  wire [CLASSES-1:0]           pop,
  output wire [CLASSES-1:0]           head_valid,
  output wire [CLASSES*PORT_BITS-1:0] head_port,
`ifdef CRE_FINAL_DROP
  output wire [61:0]                  read_data
`else
  output wire [CLASSES*64-1:0]        head_copy
`endif
);

  localparam ENTRIES    = 5;
  localparam SLOT_BITS  = 62;
  localparam ORDER_BITS = PORT_BITS + ENTRIES;

  localparam [1:0] BANK_NUMBER = BANK;

  genvar c;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  // Slot layout {copy[63:48], copy[45:0]}, the group bits 47:46 are
  // replaced by the bank number on the way out.
  reg                 input_valid;
  reg [PORT_BITS-1:0] input_port;
  reg [SLOT_BITS-1:0] input_slot;

  wire input_class = input_slot[61];

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  // The data stage loads every cycle so that nothing but a flop sits between
  // the long lane wires and the register.
  always @(posedge clk) begin
    input_port <= lane_port;
    input_slot <= {lane_copy[63:48], lane_copy[45:0]};
  end

  wire unused_group_bits = &{1'b0, lane_copy[47:46]};

  // ----------------------------------------------------------------------------
  // Slot allocation
  // ----------------------------------------------------------------------------

  reg  [ENTRIES-1:0] free_slots;
  reg  [ENTRIES-1:0] alloc_slot;
  reg  [ENTRIES-1:0] released_slots;
  wire [ENTRIES-1:0] write_slot = input_valid ? alloc_slot : {ENTRIES{1'b0}};

  wire [CLASSES*ENTRIES-1:0] release_by_class;

  always @* begin : allocation
    integer e;
    reg     seen_free;
    seen_free = 1'b0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      alloc_slot[e] = free_slots[e] & ~seen_free;
      seen_free     = seen_free | free_slots[e];
    end
  end

  always @* begin : release_merge
    integer e;
    released_slots = {ENTRIES{1'b0}};
    for (e = 0; e < CLASSES; e = e + 1) begin
      released_slots = released_slots | release_by_class[e*ENTRIES +: ENTRIES];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_slots <= {ENTRIES{1'b1}};
    end else begin
      free_slots <= (free_slots & ~write_slot) | released_slots;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot storage
  // ----------------------------------------------------------------------------

  wire slot_clk;

  cre_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  reg [ENTRIES*SLOT_BITS-1:0] slot_data;

  always @(posedge slot_clk) begin : slot_write
    integer e;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (write_slot[e]) begin
        slot_data[e*SLOT_BITS +: SLOT_BITS] <= input_slot;
      end
    end
  end

`ifdef CRE_FINAL_DROP
  // ----------------------------------------------------------------------------
  // Arrival order per class
  // ----------------------------------------------------------------------------

  // The bank sends at most 4 copies of a class on a lane, so each class
  // queues at most 4. A copy in the input register whose class has none
  // queued is offered to the arbiter at once, which closes the credit loop in
  // 4 cycles. It is still written to its slot, where the read finds it.
  localparam CLASS_ENTRIES = 4;

  reg [2:0] alloc_number;

  always @* begin : allocation_number
    integer e;
    alloc_number = 3'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (alloc_slot[e]) begin
        alloc_number = alloc_number | e[2:0];
      end
    end
  end

  wire [CLASSES*3-1:0] head_number;

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_class
      localparam [0:0] CLASS = c;

      reg [CLASS_ENTRIES*PORT_BITS-1:0] order_port;
      reg [CLASS_ENTRIES*3-1:0]         order_number;
      reg [1:0]                         first;
      reg [1:0]                         next_free;
      reg                               queued;

      wire arrival = input_valid & (input_class == CLASS);
      wire take    = pop[c] & queued;
      wire append  = arrival & (queued | ~pop[c]);

      // Equal pointers mean empty or all 4 queued, which the flag tells apart
      wire last_taken = take & (first + 2'd1 == next_free);

      always @(posedge clk) begin
        if (reset) begin
          first     <= 2'd0;
          next_free <= 2'd0;
          queued    <= 1'b0;
        end else begin
          if (take) begin
            first <= first + 2'd1;
          end
          if (append) begin
            next_free <= next_free + 2'd1;
          end
          queued <= append | (queued & ~last_taken);
        end
      end

      always @(posedge clk) begin
        if (append) begin
          order_port[next_free*PORT_BITS +: PORT_BITS] <= input_port;
          order_number[next_free*3 +: 3]               <= alloc_number;
        end
      end

      assign head_valid[c]                       = queued | arrival;
      assign head_port[c*PORT_BITS +: PORT_BITS] = queued ? order_port[first*PORT_BITS +: PORT_BITS] : input_port;
      assign head_number[c*3 +: 3]               = queued ? order_number[first*3 +: 3] : alloc_number;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Read after the grant
  // ----------------------------------------------------------------------------

  // At most one class pops in a cycle. Its slot is released at once and read
  // in the next cycle, before a new copy can be written into it. The select
  // is zero in every other cycle, because the arbiter ORs the four banks.
  wire [2:0]         pop_number = pop[CLASSES-1] ? head_number[(CLASSES-1)*3 +: 3] : head_number[2:0];
  wire [ENTRIES-1:0] pop_slot;
  reg  [ENTRIES-1:0] read_select;
  reg  [SLOT_BITS-1:0] read_word;

  genvar s;

  generate
    for (s = 0; s < ENTRIES; s = s + 1) begin : g_pop_slot
      assign pop_slot[s] = (|pop) & (pop_number == s);
    end

    for (c = 0; c < CLASSES; c = c + 1) begin : g_release
      assign release_by_class[c*ENTRIES +: ENTRIES] = pop[c] ? pop_slot : {ENTRIES{1'b0}};
    end
  endgenerate

  always @(posedge clk) begin
    read_select <= pop_slot;
  end

  always @* begin : read_mux
    integer e;
    read_word = {SLOT_BITS{1'b0}};
    for (e = 0; e < ENTRIES; e = e + 1) begin
      read_word = read_word | ({SLOT_BITS{read_select[e]}} & slot_data[e*SLOT_BITS +: SLOT_BITS]);
    end
  end

  assign read_data = read_word;
`else
  // ----------------------------------------------------------------------------
  // Arrival order per class
  // ----------------------------------------------------------------------------

  // Each class keeps the port field and one-hot slot number of its copies,
  // oldest first. Only the head of a class leaves, so copies of a class stay
  // in order. The port field is kept here rather than in the slot so that
  // the head port comes straight from a register into the lane arbiter.
  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_class
      localparam [0:0] CLASS = c;

      reg  [ENTRIES*ORDER_BITS-1:0] order;
      reg  [ENTRIES-1:0]            order_valid;
      reg  [ENTRIES*ORDER_BITS-1:0] order_next;
      reg  [ENTRIES-1:0]            order_valid_next;
      reg  [ENTRIES-1:0]            shifted_valid;
      reg  [ENTRIES*ORDER_BITS-1:0] shifted;
      reg  [SLOT_BITS-1:0]       head_slot;

      wire push = input_valid & ((CLASSES == 1) | (input_class == CLASS));

      wire [ENTRIES-1:0] head_onehot = order[ENTRIES-1:0];

      // Shift on pop, append after the last valid position
      always @* begin : order_step
        integer k;
        reg     place;
        shifted       = pop[c] ? {{ORDER_BITS{1'b0}}, order[ENTRIES*ORDER_BITS-1:ORDER_BITS]} : order;
        shifted_valid = pop[c] ? {1'b0, order_valid[ENTRIES-1:1]} : order_valid;
        for (k = 0; k < ENTRIES; k = k + 1) begin
          if (k == 0) begin
            place = push & ~shifted_valid[k];
          end else begin
            place = push & ~shifted_valid[k] & shifted_valid[k-1];
          end
          order_next[k*ORDER_BITS +: ORDER_BITS] = place ? {input_port, alloc_slot} : shifted[k*ORDER_BITS +: ORDER_BITS];
          order_valid_next[k]              = shifted_valid[k] | place;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          order_valid <= {ENTRIES{1'b0}};
        end else begin
          order_valid <= order_valid_next;
        end
      end

      always @(posedge clk) begin
        order <= order_next;
      end

      // Head of the class
      always @* begin : head_select
        integer k;
        head_slot = {SLOT_BITS{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
          head_slot = head_slot | ({SLOT_BITS{head_onehot[k]}} & slot_data[k*SLOT_BITS +: SLOT_BITS]);
        end
      end

      assign release_by_class[c*ENTRIES +: ENTRIES] = pop[c] ? head_onehot : {ENTRIES{1'b0}};

      assign head_valid[c]                      = order_valid[0];
      assign head_port[c*PORT_BITS +: PORT_BITS] = order[ORDER_BITS-1 -: PORT_BITS];
      assign head_copy[c*64 +: 64]              = {head_slot[61:46], BANK_NUMBER, head_slot[45:0]};
    end
  endgenerate

`endif

endmodule
