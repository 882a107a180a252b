// ============================================================================
// cre_repl_lane_arbiter.v : bank arbiter and queue writer of one lane
// ============================================================================

module cre_repl_lane_arbiter #(
  parameter LANES     = 8,
  parameter PORT_BITS = 3,
  parameter CLASSES   = 1,
  parameter LINKS     = 8 / LANES
) (
  input  wire                           clk,
  input  wire                           reset,
  input  wire [4*CLASSES-1:0]           head_valid,
  input  wire [4*CLASSES*PORT_BITS-1:0] head_port,
`ifdef CRE_FINAL_DROP
  input  wire [4*62-1:0]                read_data,
`else
  input  wire [4*CLASSES*64-1:0]        head_copy,
`endif
  output wire [4*CLASSES-1:0]           pop,
  input  wire [LINKS-1:0]               free_valid,
  input  wire [LINKS*3-1:0]             free_port,
  input  wire [LINKS-1:0]               free_class,
`ifdef CRE_FINAL_DROP
  input  wire [LINKS*64-1:0]            queue_read,
  output wire [LINKS*64-1:0]            queue_written,
`endif
  output reg  [LINKS-1:0]               queue_wen,
  output reg  [6:0]                     queue_waddr,
  output reg  [63:0]                    queue_wdata,
  output wire [7:0]                     accept
);

  localparam CANDIDATES = 4 * CLASSES;
  localparam QUEUE_BITS = PORT_BITS + CLASSES - 1;
  localparam QUEUES     = 1 << QUEUE_BITS;
  localparam ENTRY_BITS = (CLASSES == 2) ? 3 : 4;
  localparam COUNT_BITS = ENTRY_BITS + 1;

  genvar n;
  genvar b;
  genvar c;
  genvar l;
  genvar q;

  // ----------------------------------------------------------------------------
  // Queue allocation state
  // ----------------------------------------------------------------------------

  // Queue number {port field, class}. The count rises with the SRAM write
  // and falls one cycle after the drain reads. The full flag is registered
  // and also counts the copy granted in its cycle, so the pick never waits
  // on the counter arithmetic.
`ifdef CRE_FINAL_DROP
  reg  [QUEUES*COUNT_BITS-1:0] alloc_pointer;
`else
  reg  [QUEUES*ENTRY_BITS-1:0] alloc_pointer;
  reg  [QUEUES*COUNT_BITS-1:0] queue_count;
`endif
  reg  [QUEUES-1:0]            queue_full;
  wire [QUEUES-1:0]            in_flight;

  localparam [COUNT_BITS-1:0] LAST_FREE = (1 << ENTRY_BITS) - 1;

`ifndef CRE_FINAL_DROP
  generate
    for (q = 0; q < QUEUES; q = q + 1) begin : g_full
      localparam integer       QUEUE_NUMBER = q;
      localparam [CLASSES+1:0] LOCAL_QUEUE  = QUEUE_NUMBER[CLASSES+1:0];

      assign in_flight[q] = queue_wen[q / (8 * CLASSES)] & (queue_waddr[6:ENTRY_BITS] == LOCAL_QUEUE);
    end
  endgenerate
`endif

  // ----------------------------------------------------------------------------
  // Candidates
  // ----------------------------------------------------------------------------

  // Candidate n = bank * CLASSES + class
  wire [CANDIDATES-1:0]            candidate;
  wire [CANDIDATES*QUEUE_BITS-1:0] candidate_queue;
`ifndef CRE_FINAL_DROP
  wire [CANDIDATES*ENTRY_BITS-1:0] candidate_pointer;
`endif

  generate
    for (n = 0; n < CANDIDATES; n = n + 1) begin : g_candidate
      wire [PORT_BITS-1:0]  port_field = head_port[n*PORT_BITS +: PORT_BITS];
      wire [QUEUE_BITS-1:0] queue_number;

      if (CLASSES == 2) begin : g_classes
        localparam integer CLASS = n % 2;
        assign queue_number = {port_field, CLASS[0]};
      end else begin : g_single
        assign queue_number = port_field;
      end

      assign candidate[n] = head_valid[n] & ~queue_full[queue_number];
      assign candidate_queue[n*QUEUE_BITS +: QUEUE_BITS] = queue_number;
`ifndef CRE_FINAL_DROP
      assign candidate_pointer[n*ENTRY_BITS +: ENTRY_BITS] = alloc_pointer[queue_number*ENTRY_BITS +: ENTRY_BITS];
`endif
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Class choice
  // ----------------------------------------------------------------------------

  wire [CLASSES-1:0] class_request;
  wire [CLASSES-1:0] class_win;
  wire               any_pick = |candidate;

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_class_request
      wire [3:0] bank_request;
      for (b = 0; b < 4; b = b + 1) begin : g_bank
        assign bank_request[b] = candidate[b*CLASSES + c];
      end
      assign class_request[c] = |bank_request;
    end

    if (CLASSES == 2) begin : g_priority
      // Class 1 wins except on every eighth grant, which goes to class 0
      // when it has a candidate.
      reg [2:0] grant_turn;

      always @(posedge clk) begin
        if (reset) begin
          grant_turn <= 3'd0;
        end else if (any_pick) begin
          grant_turn <= grant_turn + 3'd1;
        end
      end

      wire low_turn = class_request[0] & ((grant_turn == 3'd7) | ~class_request[1]);

      assign class_win[0] = low_turn;
      assign class_win[1] = class_request[1] & ~low_turn;
    end else begin : g_single
      assign class_win = class_request;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Bank arbiters
  // ----------------------------------------------------------------------------

  wire [CANDIDATES-1:0] pick;

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_bank_arbiter
      wire [3:0] bank_grant;

      cre_repl_rr_arbiter #(
        .WIDTH (4)
      ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (g_class_request[c].bank_request),
        .advance (class_win[c]),
        .grant   (bank_grant)
      );

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        assign pick[b*CLASSES + c] = bank_grant[b] & class_win[c];
      end
    end
  endgenerate

  assign pop = pick;

`ifdef CRE_FINAL_DROP
  // ----------------------------------------------------------------------------
  // Granted queue
  // ----------------------------------------------------------------------------

  reg [QUEUE_BITS-1:0] pick_queue;
  reg [1:0]            pick_bank;

  always @* begin : pick_select
    integer m;
    pick_queue = {QUEUE_BITS{1'b0}};
    pick_bank  = 2'd0;
    for (m = 0; m < CANDIDATES; m = m + 1) begin
      pick_queue = pick_queue | ({QUEUE_BITS{pick[m]}} & candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]);
      pick_bank  = pick_bank | ({2{pick[m]}} & m[2:1]);
    end
  end

  wire [LINKS-1:0] pick_link;

  generate
    if (LINKS == 1) begin : g_one_link
      assign pick_link = any_pick;
    end else begin : g_links
      for (l = 0; l < LINKS; l = l + 1) begin : g_link
        localparam [QUEUE_BITS-CLASSES-3:0] LINK = l;
        assign pick_link[l] = any_pick & (pick_queue[QUEUE_BITS-1:CLASSES+2] == LINK);
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------------

  // The granted buffer reads its slot in the cycle after the grant. The
  // queue entry is taken here too, so that the pointer lookup is done once
  // for the lane rather than once per candidate.
  reg [LINKS-1:0]      read_link;
  reg [QUEUE_BITS-1:0] read_queue;
  reg [1:0]            read_bank;
  reg [61:0]           read_word;

  wire                  read_any     = |read_link;
  wire [ENTRY_BITS-1:0] read_pointer = alloc_pointer[read_queue*COUNT_BITS +: ENTRY_BITS];

  always @(posedge clk) begin
    if (reset) begin
      read_link <= {LINKS{1'b0}};
    end else begin
      read_link <= pick_link;
    end
  end

  always @(posedge clk) begin
    if (any_pick) begin
      read_queue <= pick_queue;
      read_bank  <= pick_bank;
    end
  end

  always @* begin : read_merge
    integer m;
    read_word = 62'd0;
    for (m = 0; m < 4; m = m + 1) begin
      read_word = read_word | read_data[m*62 +: 62];
    end
  end

  generate
    for (q = 0; q < QUEUES; q = q + 1) begin : g_full
      assign in_flight[q] = read_any & (read_queue == q);
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Queue write
  // ----------------------------------------------------------------------------

  // The read stage writes the queue SRAM directly, from the read select
  // registers through the slot mux and the OR of the four banks. No write
  // register is kept, so this path crosses the strip in one cycle.
  always @* begin
    queue_wen   = read_link;
    queue_waddr = {read_queue[CLASSES+1:0], read_pointer};
    queue_wdata = {read_word[61:46], read_bank, read_word[45:0]};
  end

`else
  // ----------------------------------------------------------------------------
  // Selected copy
  // ----------------------------------------------------------------------------

  reg [QUEUE_BITS-1:0] pick_queue;
  reg [ENTRY_BITS-1:0] pick_pointer;
  reg [63:0]           pick_copy;

  always @* begin : pick_select
    integer m;
    pick_queue   = {QUEUE_BITS{1'b0}};
    pick_pointer = {ENTRY_BITS{1'b0}};
    pick_copy    = 64'd0;
    for (m = 0; m < CANDIDATES; m = m + 1) begin
      pick_queue   = pick_queue | ({QUEUE_BITS{pick[m]}} & candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]);
      pick_pointer = pick_pointer | ({ENTRY_BITS{pick[m]}} & candidate_pointer[m*ENTRY_BITS +: ENTRY_BITS]);
      pick_copy    = pick_copy | ({64{pick[m]}} & head_copy[m*64 +: 64]);
    end
  end

  // Queue address {port, entry} or {port, class, entry}
  wire [6:0]       pick_address = {pick_queue[CLASSES+1:0], pick_pointer};
  wire [LINKS-1:0] pick_link;

  generate
    if (LINKS == 1) begin : g_one_link
      assign pick_link = any_pick;
    end else begin : g_links
      for (l = 0; l < LINKS; l = l + 1) begin : g_link
        localparam [QUEUE_BITS-CLASSES-3:0] LINK = l;
        assign pick_link[l] = any_pick & (pick_queue[QUEUE_BITS-1:CLASSES+2] == LINK);
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Write register
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      queue_wen <= {LINKS{1'b0}};
    end else begin
      queue_wen <= pick_link;
    end
  end

  always @(posedge clk) begin
    if (any_pick) begin
      queue_waddr <= pick_address;
      queue_wdata <= pick_copy;
    end
  end

`endif

`ifdef CRE_FINAL_DROP
  // ----------------------------------------------------------------------------
  // Queue state update
  // ----------------------------------------------------------------------------

  // The entry pointers carry one bit more than an entry number, so that the
  // pointer of the queue write and the drain's read pointer give the fill of
  // a queue by their difference. The drain's pointer counts its reads up to
  // the cycle before, which only delays the reuse of an entry.
  reg [QUEUES-1:0] queue_take;

  always @* begin : take_decode
    integer m;
    queue_take = {QUEUES{1'b0}};
    for (m = 0; m < CANDIDATES; m = m + 1) begin
      queue_take[candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]] = queue_take[candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]] | pick[m];
    end
  end

  reg [QUEUES*COUNT_BITS-1:0] queue_fill;

  always @* begin : fill_step
    integer m;
    for (m = 0; m < QUEUES; m = m + 1) begin
      queue_fill[m*COUNT_BITS +: COUNT_BITS] = alloc_pointer[m*COUNT_BITS +: COUNT_BITS]
                                             + {{ENTRY_BITS{1'b0}}, in_flight[m]}
                                             - queue_read[m*COUNT_BITS +: COUNT_BITS];
    end
  end

  always @(posedge clk) begin : queue_update
    integer m;
    for (m = 0; m < QUEUES; m = m + 1) begin
      if (reset) begin
        alloc_pointer[m*COUNT_BITS +: COUNT_BITS] <= {COUNT_BITS{1'b0}};
        queue_full[m]                             <= 1'b0;
      end else begin
        if (in_flight[m]) begin
          alloc_pointer[m*COUNT_BITS +: COUNT_BITS] <= alloc_pointer[m*COUNT_BITS +: COUNT_BITS] + 1'b1;
        end
        queue_full[m] <= queue_fill[m*COUNT_BITS + ENTRY_BITS]
                       | ((queue_fill[m*COUNT_BITS +: COUNT_BITS] == LAST_FREE) & queue_take[m]);
      end
    end
  end

  assign queue_written = alloc_pointer;

  wire unused_free = &{1'b0, free_valid, free_port, free_class};

`else
  // ----------------------------------------------------------------------------
  // Queue state update
  // ----------------------------------------------------------------------------

  // The drain reports each read one cycle late, which only delays the reuse
  // of an entry.
  reg  [QUEUES-1:0]       queue_take;
  reg  [QUEUES-1:0]       queue_free;
  wire [LINKS*QUEUE_BITS-1:0] free_queue;

  generate
    for (l = 0; l < LINKS; l = l + 1) begin : g_free
      wire [CLASSES+1:0] link_queue;

      if (CLASSES == 2) begin : g_classes
        assign link_queue = {free_port[l*3 +: 3], free_class[l]};
      end else begin : g_single
        assign link_queue = free_port[l*3 +: 3];
        wire unused_class = free_class[l];
      end

      if (LINKS == 1) begin : g_one_link
        assign free_queue[l*QUEUE_BITS +: QUEUE_BITS] = link_queue;
      end else begin : g_links
        localparam [QUEUE_BITS-CLASSES-3:0] LINK = l;
        assign free_queue[l*QUEUE_BITS +: QUEUE_BITS] = {LINK, link_queue};
      end
    end
  endgenerate

  always @* begin : take_decode
    integer m;
    queue_take = {QUEUES{1'b0}};
    for (m = 0; m < CANDIDATES; m = m + 1) begin
      queue_take[candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]] = queue_take[candidate_queue[m*QUEUE_BITS +: QUEUE_BITS]] | pick[m];
    end
  end

  always @* begin : free_decode
    integer m;
    queue_free = {QUEUES{1'b0}};
    for (m = 0; m < LINKS; m = m + 1) begin
      queue_free[free_queue[m*QUEUE_BITS +: QUEUE_BITS]] = queue_free[free_queue[m*QUEUE_BITS +: QUEUE_BITS]] | free_valid[m];
    end
  end

  reg [QUEUES*COUNT_BITS-1:0] queue_count_next;

  always @* begin : count_step
    integer m;
    for (m = 0; m < QUEUES; m = m + 1) begin
      queue_count_next[m*COUNT_BITS +: COUNT_BITS] = queue_count[m*COUNT_BITS +: COUNT_BITS];
      if (in_flight[m] & ~queue_free[m]) begin
        queue_count_next[m*COUNT_BITS +: COUNT_BITS] = queue_count[m*COUNT_BITS +: COUNT_BITS] + 1'b1;
      end else if (queue_free[m] & ~in_flight[m]) begin
        queue_count_next[m*COUNT_BITS +: COUNT_BITS] = queue_count[m*COUNT_BITS +: COUNT_BITS] - 1'b1;
      end
    end
  end

  always @(posedge clk) begin : queue_update
    integer m;
    for (m = 0; m < QUEUES; m = m + 1) begin
      if (reset) begin
        alloc_pointer[m*ENTRY_BITS +: ENTRY_BITS] <= {ENTRY_BITS{1'b0}};
        queue_count[m*COUNT_BITS +: COUNT_BITS]   <= {COUNT_BITS{1'b0}};
        queue_full[m]                             <= 1'b0;
      end else begin
        if (queue_take[m]) begin
          alloc_pointer[m*ENTRY_BITS +: ENTRY_BITS] <= alloc_pointer[m*ENTRY_BITS +: ENTRY_BITS] + 1'b1;
        end
        queue_count[m*COUNT_BITS +: COUNT_BITS] <= queue_count_next[m*COUNT_BITS +: COUNT_BITS];
        queue_full[m] <= queue_count_next[m*COUNT_BITS + ENTRY_BITS]
                       | ((queue_count_next[m*COUNT_BITS +: COUNT_BITS] == LAST_FREE) & queue_take[m]);
      end
    end
  end

`endif

  // ----------------------------------------------------------------------------
  // Accepts
  // ----------------------------------------------------------------------------

  // Registered with the queue write, bit 2 * bank + class
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_accept
      for (c = 0; c < 2; c = c + 1) begin : g_class
        if (c < CLASSES) begin : g_used
          reg accept_pulse;

          always @(posedge clk) begin
            if (reset) begin
              accept_pulse <= 1'b0;
            end else begin
              accept_pulse <= pick[b*CLASSES + c];
            end
          end

          assign accept[2*b + c] = accept_pulse;
        end else begin : g_unused
          assign accept[2*b + c] = 1'b0;
        end
      end
    end
  endgenerate

endmodule
