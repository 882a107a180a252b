// ============================================================================
// cre_bank_lane.v : copy lane emitter with credits and job tags
// ============================================================================

`include "cre_defines.vh"

module cre_bank_lane #(
  parameter COPY_LANES = `CRE_COPY_LANES,
  parameter LANE       = 0,
  parameter PORT_BITS  = 3
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 job_valid,
  input  wire                 push,
  input  wire                 push_class,
  input  wire [3:0]           push_tag,
  input  wire [63:0]          push_bitmap,
  input  wire [16*62-1:0]     entry_words,
  input  wire [1:0]           accept_port,
  input  wire [1:0]           accept,
  output wire                 lane_valid,
  output wire [PORT_BITS-1:0] lane_port,
  output wire [63:0]          lane_copy,
  output wire                 multicast_done,
  output wire [3:0]           multicast_done_tag,
  output wire [1:0]           barrier_done,
  output wire [7:0]           barrier_done_tag
);

`ifdef CRE_FINAL_DROP
  localparam CLASSES = 2;
`else
  localparam CLASSES = 1;
`endif

  localparam SLICE        = 64 / COPY_LANES;
  localparam CREDITS      = 5;
  localparam CLASS_LIMIT  = (CLASSES > 1) ? 4 : 5;
  localparam QUEUE_BITS   = 4 + SLICE;

  genvar c;
  genvar i;

  // ----------------------------------------------------------------------------
  // Lane clock
  // ----------------------------------------------------------------------------

  // The gate opens for every job, since the slice test comes too late for its
  // enable. It stays open while copies are outstanding, so that the credit
  // count sees the accept port without taking it into the enable.
  wire                 lane_clock;
  wire [CLASSES-1:0]   head_valid;
  reg                  lane_valid_q;
  wire [CLASSES*3-1:0] class_outstanding;

  cre_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset | job_valid | (|accept) | (|head_valid) | lane_valid_q | (|class_outstanding)),
    .test_enable (scan_en),
    .gclk        (lane_clock)
  );

  // ----------------------------------------------------------------------------
  // Slice of the job bitmap
  // ----------------------------------------------------------------------------

  wire [SLICE-1:0] push_slice;

  generate
    for (i = 0; i < SLICE; i = i + 1) begin : g_slice
      assign push_slice[i] = push_bitmap[((i / 8) * COPY_LANES + LANE) * 8 + (i % 8)];
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Class grant
  // ----------------------------------------------------------------------------

  wire [CLASSES-1:0] eligible;
  wire [CLASSES-1:0] emit_class;
  wire               grant_class;

  generate
    if (CLASSES > 1) begin : g_grant
      reg [2:0] grant_count;

      // Every eighth grant goes to the normal class when it has a copy ready.
      assign grant_class = ~((grant_count == 3'd7) & eligible[0]) & eligible[1];

      always @(posedge lane_clock) begin
        if (reset) begin
          grant_count <= 3'd0;
        end else if (|eligible) begin
          grant_count <= grant_count + 3'd1;
        end
      end

      assign emit_class = {eligible[1] & grant_class, eligible[0] & ~grant_class};
    end else begin : g_single_grant
      assign grant_class = 1'b0;
      assign emit_class  = eligible;
    end
  endgenerate

  wire emit = |eligible;

`ifdef CRE_FINAL_DROP
  // ----------------------------------------------------------------------------
  // Class queues as tag lists
  // ----------------------------------------------------------------------------

  // A job entry is freed only after its last copy on this lane has left the
  // head, so a tag is queued at most once in the lane, whatever its class.
  // The slice is therefore kept once per tag, and each class queue is a list
  // linked through one table of next tags.
  wire [CLASSES-1:0]       list_push;
  wire [CLASSES-1:0]       list_pop;
  wire [CLASSES*4-1:0]     list_first;
  wire [CLASSES*4-1:0]     list_last;
  wire [CLASSES-1:0]       list_filled;

  reg [SLICE-1:0] slice_store [0:15];
  reg [3:0]       next_tag    [0:15];

  // Slice and link writes
  wire       link_write = push & list_filled[push_class];
  wire [3:0] link_tail  = list_last[4*push_class +: 4];

  always @(posedge lane_clock) begin
    if (push) begin
      slice_store[push_tag] <= push_slice;
    end
  end

  always @(posedge lane_clock) begin
    if (link_write) begin
      next_tag[link_tail] <= push_tag;
    end
  end

  // A list is popped only when its class sends the last copy of its head,
  // since a class with queued jobs always holds a head. Only the granted class
  // sends, so one read of the tables serves both lists.
  wire [3:0]       pop_tag   = list_first[4*grant_class +: 4];
  wire [SLICE-1:0] pop_slice = slice_store[pop_tag];
  wire [3:0]       pop_next  = next_tag[pop_tag];

  // First and last tag of each class
  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_list
      reg       filled_q;
      reg [3:0] first_q;
      reg [3:0] last_q;

      wire single = (first_q == last_q);
      wire drain  = list_pop[c] & single;

      always @(posedge lane_clock) begin
        if (reset) begin
          filled_q <= 1'b0;
        end else if (list_push[c]) begin
          filled_q <= 1'b1;
        end else if (drain) begin
          filled_q <= 1'b0;
        end
      end

      always @(posedge lane_clock) begin
        if (list_push[c] && (!filled_q || drain)) begin
          first_q <= push_tag;
        end else if (list_pop[c]) begin
          first_q <= pop_next;
        end
      end

      always @(posedge lane_clock) begin
        if (list_push[c]) begin
          last_q <= push_tag;
        end
      end

      assign list_first[4*c +: 4] = first_q;
      assign list_last[4*c +: 4]  = last_q;
      assign list_filled[c]       = filled_q;
    end
  endgenerate
`endif

  // ----------------------------------------------------------------------------
  // Per-class queues, emitter state and tags
  // ----------------------------------------------------------------------------

  wire [CLASSES*SLICE-1:0]     class_first;
  wire [CLASSES*4-1:0]         class_tag;
  wire [CLASSES-1:0]           class_last;

`ifdef CRE_FINAL_DROP
  // Only the granted class sends, so the copy sent is always its head's. Its
  // tag is charged on the last copy of a barrier job.
  wire [3:0] sent_tag    = class_tag[4*grant_class +: 4];
  wire       sent_charge = ~entry_words[62*sent_tag + 60] & class_last[grant_class];
`endif

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_class
      reg             head_valid_q;
      reg [3:0]       head_tag_q;
      reg [SLICE-1:0] head_slice_q;
      reg [2:0]       outstanding_q;

      wire [SLICE-1:0]      first     = head_slice_q & (~head_slice_q + {{(SLICE-1){1'b0}}, 1'b1});
      wire [SLICE-1:0]      remaining = head_slice_q & ~first;
      wire                  last      = ~|remaining;
      wire                  class_push = push & (push_class == c);
      wire                  emptied   = ~head_valid_q | (emit_class[c] & last);
`ifdef CRE_FINAL_DROP
      wire [QUEUE_BITS-1:0] queue_head  = {list_first[4*c +: 4], pop_slice};
      wire                  queue_empty = ~list_filled[c];

      assign list_push[c] = class_push & ~(emptied & queue_empty);
      assign list_pop[c]  = emptied & ~queue_empty;
`else
      wire [QUEUE_BITS-1:0] queue_head;
      wire                  queue_empty;
      wire [4:0]            queue_count;

      cre_bank_fifo #(
        .WIDTH        (QUEUE_BITS),
        .DEPTH        (16),
        .POINTER_BITS (4),
        .COUNT_BITS   (5)
      ) u_queue (
        .clk       (lane_clock),
        .reset     (reset),
        .push      (class_push & ~(emptied & queue_empty)),
        .push_data ({push_tag, push_slice}),
        .pop       (emptied & ~queue_empty),
        .head      (queue_head),
        .empty     (queue_empty),
        .count     (queue_count)
      );
`endif

      always @(posedge lane_clock) begin
        if (reset) begin
          head_valid_q <= 1'b0;
        end else if (emptied) begin
          head_valid_q <= ~queue_empty | class_push;
        end
      end

      always @(posedge lane_clock) begin
        if (emptied) begin
          if (!queue_empty) begin
            head_tag_q   <= queue_head[QUEUE_BITS-1:SLICE];
            head_slice_q <= queue_head[SLICE-1:0];
          end else begin
            head_tag_q   <= push_tag;
            head_slice_q <= push_slice;
          end
        end else if (emit_class[c]) begin
          head_slice_q <= remaining;
        end
      end

`ifdef CRE_FINAL_DROP
      // Tags of copies awaiting their accept, each with the bit that charges
      // its job. A class holds no more tags than credits, because a tag
      // leaves in the first cycle in which the credit of its accept can be
      // spent again.
      wire [4:0]  tag_head;
      wire        tag_empty;
      wire [2:0]  tag_count;

      cre_bank_fifo #(
        .WIDTH        (5),
        .DEPTH        (CLASS_LIMIT),
        .POINTER_BITS (2),
        .COUNT_BITS   (3)
      ) u_tags (
        .clk       (lane_clock),
        .reset     (reset),
        .push      (emit_class[c]),
        .push_data ({sent_tag, sent_charge}),
        .pop       (accept[c]),
        .head      (tag_head),
        .empty     (tag_empty),
        .count     (tag_count)
      );
`else
      // Tags of copies awaiting their accept
      wire        head_barrier = ~entry_words[62*head_tag_q + 60];
      wire [5:0]  tag_head;
      wire        tag_empty;
      wire [2:0]  tag_count;

      cre_bank_fifo #(
        .WIDTH        (6),
        .DEPTH        (CREDITS),
        .POINTER_BITS (3),
        .COUNT_BITS   (3)
      ) u_tags (
        .clk       (lane_clock),
        .reset     (reset),
        .push      (emit_class[c]),
        .push_data ({head_tag_q, head_barrier, last}),
        .pop       (accept[c]),
        .head      (tag_head),
        .empty     (tag_empty),
        .count     (tag_count)
      );
`endif

      // Credits come back straight from the port, so that a credit is free
      // again in the cycle after its accept. The tag is released a cycle later.
      always @(posedge lane_clock) begin
        if (reset) begin
          outstanding_q <= 3'd0;
        end else if (emit_class[c] != accept_port[c]) begin
          outstanding_q <= emit_class[c] ? outstanding_q + 3'd1 : outstanding_q - 3'd1;
        end
      end

      assign head_valid[c]                = head_valid_q;
      assign class_first[c*SLICE +: SLICE] = first;
      assign class_tag[4*c +: 4]          = head_tag_q;
      assign class_last[c]                = last;
      assign class_outstanding[3*c +: 3]  = outstanding_q;

`ifdef CRE_FINAL_DROP
      assign barrier_done[c]            = accept[c] & tag_head[0];
      assign barrier_done_tag[4*c +: 4] = tag_head[4:1];

      wire unused_class = &{1'b0, tag_empty, tag_count};
`else
      assign barrier_done[c]         = accept[c] & tag_head[1] & tag_head[0];
      assign barrier_done_tag[4*c +: 4] = tag_head[5:2];

      wire unused_class = &{1'b0, queue_count, tag_empty, tag_count};
`endif
    end

    if (CLASSES == 1) begin : g_single_tags
      assign barrier_done[1]     = 1'b0;
      assign barrier_done_tag[7:4] = 4'd0;
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------

  generate
    if (CLASSES > 1) begin : g_credit
      wire [3:0] total = {1'b0, class_outstanding[2:0]} + {1'b0, class_outstanding[5:3]};
      assign eligible[0] = head_valid[0] & (class_outstanding[2:0] < CLASS_LIMIT) & (total < CREDITS);
      assign eligible[1] = head_valid[1] & (class_outstanding[5:3] < CLASS_LIMIT) & (total < CREDITS);
    end else begin : g_single_credit
      assign eligible[0] = head_valid[0] & (class_outstanding[2:0] < CREDITS);
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Lane output register
  // ----------------------------------------------------------------------------

  wire [SLICE-1:0] granted_first = class_first[grant_class*SLICE +: SLICE];
  wire [3:0]       granted_tag   = class_tag[4*grant_class +: 4];
  wire [61:0]      granted_word  = entry_words[62*granted_tag +: 62];
  reg  [PORT_BITS-1:0] granted_port;

  always @* begin : port_encode
    integer k;
    granted_port = {PORT_BITS{1'b0}};
    for (k = 0; k < SLICE; k = k + 1) begin
      if (granted_first[k]) begin
        granted_port = granted_port | k[PORT_BITS-1:0];
      end
    end
  end

  reg [PORT_BITS-1:0] lane_port_q;
  reg [63:0]          lane_copy_q;

  always @(posedge lane_clock) begin
    if (reset) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= emit;
    end
  end

  always @(posedge lane_clock) begin
    if (emit) begin
      lane_port_q <= granted_port;
      lane_copy_q <= {granted_word[61:46], 2'b00, granted_word[45:0]};
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_port  = lane_port_q;
  assign lane_copy  = lane_copy_q;

  assign multicast_done     = emit & granted_word[60] & class_last[grant_class];
  assign multicast_done_tag = granted_tag;

  wire unused_lane = &{1'b0, accept[1], accept_port[1]};

endmodule
