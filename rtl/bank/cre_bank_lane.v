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

  // ----------------------------------------------------------------------------
  // Per-class queues, emitter state and tags
  // ----------------------------------------------------------------------------

  wire [CLASSES*SLICE-1:0]     class_first;
  wire [CLASSES*4-1:0]         class_tag;
  wire [CLASSES-1:0]           class_last;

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

      assign barrier_done[c]         = accept[c] & tag_head[1] & tag_head[0];
      assign barrier_done_tag[4*c +: 4] = tag_head[5:2];

      wire unused_class = &{1'b0, queue_count, tag_empty, tag_count};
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
