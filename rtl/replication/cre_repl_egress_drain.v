// ============================================================================
// cre_repl_egress_drain.v : port queue reader and egress register
// ============================================================================

module cre_repl_egress_drain #(
  parameter CLASSES = 1
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 queue_wen,
  input  wire [6:0]           queue_waddr,
  input  wire [8*CLASSES-1:0] credit_ready,
  output reg  [8*CLASSES-1:0] send,
  output wire                 queue_ren,
  output reg  [6:0]           queue_raddr,
  input  wire [63:0]          queue_rdata,
`ifdef CRE_FINAL_DROP
  input  wire [63:0]          queue_written,
  output wire [63:0]          queue_read,
`endif
  output reg                  free_valid,
  output reg  [2:0]           free_port,
  output reg                  free_class,
  output reg                  egress_valid,
  output wire [79:0]          egress_data
);

  localparam QUEUES     = 8 * CLASSES;
  localparam ENTRY_BITS = (CLASSES == 2) ? 3 : 4;
  localparam COUNT_BITS = ENTRY_BITS + 1;

  genvar c;

`ifdef CRE_FINAL_DROP
  // ----------------------------------------------------------------------------
  // Written copies per queue
  // ----------------------------------------------------------------------------

  // Queue q = port * CLASSES + class. The lane's write pointer of a queue
  // steps at the end of the SRAM write cycle, so an entry is read no earlier
  // than the next cycle. A read in the write cycle would return the old
  // word. Both pointers carry one bit more than an entry number, and the
  // queue holds a copy while they differ.
  reg  [QUEUES*COUNT_BITS-1:0] read_pointer;
  reg  [QUEUES-1:0]            stored_any;
  reg  [QUEUES-1:0]            stored_any_next;
  reg  [QUEUES-1:0]            written;
  wire [QUEUES-1:0]            eligible = stored_any & credit_ready;

  // Queue number is the top bits of the SRAM address
  wire [CLASSES+1:0] write_queue = queue_waddr[6:ENTRY_BITS];
  wire [ENTRY_BITS-1:0] unused_write_entry = queue_waddr[ENTRY_BITS-1:0];

  always @* begin : write_decode
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      written[q] = queue_wen & (write_queue == q[CLASSES+1:0]);
    end
  end

  // The send only steers the last choice, the compares use registers alone
  always @* begin : stored_step
    integer q;
    reg [COUNT_BITS-1:0] write_q;
    reg [COUNT_BITS-1:0] read_q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      write_q = queue_written[q*COUNT_BITS +: COUNT_BITS];
      read_q  = read_pointer[q*COUNT_BITS +: COUNT_BITS];
      stored_any_next[q] = written[q] | (send[q] ? (write_q != read_q + 1'b1) : (write_q != read_q));
    end
  end

  always @(posedge clk) begin : queue_update
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      if (reset) begin
        stored_any[q]                            <= 1'b0;
        read_pointer[q*COUNT_BITS +: COUNT_BITS] <= {COUNT_BITS{1'b0}};
      end else begin
        stored_any[q] <= stored_any_next[q];
        if (send[q]) begin
          read_pointer[q*COUNT_BITS +: COUNT_BITS] <= read_pointer[q*COUNT_BITS +: COUNT_BITS] + 1'b1;
        end
      end
    end
  end

  assign queue_read = read_pointer;

`else
  // ----------------------------------------------------------------------------
  // Written copies per queue
  // ----------------------------------------------------------------------------

  // Queue q = port * CLASSES + class. The count rises at the end of the SRAM
  // write cycle, so an entry is read no earlier than the next cycle. A read
  // in the write cycle would return the old word.
  reg  [QUEUES*COUNT_BITS-1:0] stored_count;
  reg  [QUEUES*COUNT_BITS-1:0] stored_count_next;
  reg  [QUEUES*ENTRY_BITS-1:0] read_pointer;
  reg  [QUEUES-1:0]            stored_any;
  reg  [QUEUES-1:0]            written;
  wire [QUEUES-1:0]            eligible = stored_any & credit_ready;

  // Queue number is the top bits of the SRAM address
  wire [CLASSES+1:0] write_queue = queue_waddr[6:ENTRY_BITS];
  wire [ENTRY_BITS-1:0] unused_write_entry = queue_waddr[ENTRY_BITS-1:0];

  always @* begin : write_decode
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      written[q] = queue_wen & (write_queue == q[CLASSES+1:0]);
    end
  end

  always @* begin : count_step
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      stored_count_next[q*COUNT_BITS +: COUNT_BITS] = stored_count[q*COUNT_BITS +: COUNT_BITS];
      if (written[q] & ~send[q]) begin
        stored_count_next[q*COUNT_BITS +: COUNT_BITS] = stored_count[q*COUNT_BITS +: COUNT_BITS] + 1'b1;
      end else if (send[q] & ~written[q]) begin
        stored_count_next[q*COUNT_BITS +: COUNT_BITS] = stored_count[q*COUNT_BITS +: COUNT_BITS] - 1'b1;
      end
    end
  end

  // The non-empty flag is kept as a register of its own to shorten the
  // path from the counts through the port choice to the SRAM read address.
  always @(posedge clk) begin : queue_update
    integer q;
    for (q = 0; q < QUEUES; q = q + 1) begin
      if (reset) begin
        stored_count[q*COUNT_BITS +: COUNT_BITS] <= {COUNT_BITS{1'b0}};
        stored_any[q]                            <= 1'b0;
        read_pointer[q*ENTRY_BITS +: ENTRY_BITS] <= {ENTRY_BITS{1'b0}};
      end else begin
        stored_count[q*COUNT_BITS +: COUNT_BITS] <= stored_count_next[q*COUNT_BITS +: COUNT_BITS];
        stored_any[q]                            <= |stored_count_next[q*COUNT_BITS +: COUNT_BITS];
        if (send[q]) begin
          read_pointer[q*ENTRY_BITS +: ENTRY_BITS] <= read_pointer[q*ENTRY_BITS +: ENTRY_BITS] + 1'b1;
        end
      end
    end
  end

`endif

  // ----------------------------------------------------------------------------
  // Port choice
  // ----------------------------------------------------------------------------

  wire [CLASSES-1:0] class_request;
  wire [CLASSES-1:0] class_win;
  wire [QUEUES-1:0]  queue_grant;
  wire               any_send = |eligible;

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_port_arbiter
      wire [7:0] port_request;
      wire [7:0] port_grant;
      genvar     p;

      for (p = 0; p < 8; p = p + 1) begin : g_port
        assign port_request[p]          = eligible[p*CLASSES + c];
        assign queue_grant[p*CLASSES + c] = port_grant[p] & class_win[c];
      end

      assign class_request[c] = |port_request;

      cre_repl_rr_arbiter #(
        .WIDTH (8)
      ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (port_request),
        .advance (class_win[c]),
        .grant   (port_grant)
      );
    end

    if (CLASSES == 2) begin : g_priority
      // Class 1 wins except on every eighth grant, which goes to class 0
      // when it has a copy and a credit.
      reg [2:0] grant_turn;

      always @(posedge clk) begin
        if (reset) begin
          grant_turn <= 3'd0;
        end else if (any_send) begin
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
  // Queue read
  // ----------------------------------------------------------------------------

  reg [2:0]            send_port;
  reg                  send_class;
  reg [ENTRY_BITS-1:0] send_pointer;

  always @* begin : read_select
    integer p;
    integer m;
    send         = queue_grant;
    send_port    = 3'd0;
    send_class   = 1'b0;
    send_pointer = {ENTRY_BITS{1'b0}};
    for (p = 0; p < 8; p = p + 1) begin
      for (m = 0; m < CLASSES; m = m + 1) begin
        send_port    = send_port | ({3{queue_grant[p*CLASSES + m]}} & p[2:0]);
        send_class   = send_class | (queue_grant[p*CLASSES + m] & m[0]);
`ifdef CRE_FINAL_DROP
        send_pointer = send_pointer | ({ENTRY_BITS{queue_grant[p*CLASSES + m]}} & read_pointer[(p*CLASSES + m)*COUNT_BITS +: ENTRY_BITS]);
`else
        send_pointer = send_pointer | ({ENTRY_BITS{queue_grant[p*CLASSES + m]}} & read_pointer[(p*CLASSES + m)*ENTRY_BITS +: ENTRY_BITS]);
`endif
      end
    end
  end

  assign queue_ren = any_send;

  // ----------------------------------------------------------------------------
  // Egress register
  // ----------------------------------------------------------------------------

  // The read stage also tells the lane that an entry is free
  reg [2:0]  egress_port;
  reg [63:0] egress_copy;
  wire       egress_class;

  always @(posedge clk) begin
    if (reset) begin
      free_valid   <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      free_valid   <= any_send;
      egress_valid <= free_valid;
    end
  end

  always @(posedge clk) begin
    if (any_send) begin
      free_port <= send_port;
    end
  end

  always @(posedge clk) begin
    if (free_valid) begin
      egress_port <= free_port;
      egress_copy <= queue_rdata;
    end
  end

  generate
    if (CLASSES == 2) begin : g_class_field
      reg class_flag;

      always @(posedge clk) begin
        if (any_send) begin
          free_class <= send_class;
        end
      end

      always @(posedge clk) begin
        if (free_valid) begin
          class_flag <= free_class;
        end
      end

      assign egress_class = class_flag;

      always @* begin
        queue_raddr = {send_port, send_class, send_pointer};
      end
    end else begin : g_no_class
      assign egress_class = 1'b0;

      always @* begin
        free_class  = 1'b0;
        queue_raddr = {send_port, send_pointer};
      end
    end
  endgenerate

  assign egress_data = {egress_class, egress_port, 12'd0, egress_copy};

endmodule
