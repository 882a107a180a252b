// ============================================================================
// cre_bank_ingress.v : traffic FIFO and table holding register
// ============================================================================

module cre_bank_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        flags_busy,
  input  wire [1:0]  notify_valid,
  input  wire [79:0] notify_data,
  output wire [7:0]  class_group,
  input  wire        notify_class,
  output wire [1:0]  ready,
  output wire        descriptor_request,
  input  wire        descriptor_grant,
  output wire        op_valid,
  output wire        op_table,
  output wire        op_kind,
  output wire        op_class,
  output wire [7:0]  op_group,
  output wire [2:0]  op_round,
  output wire [1:0]  op_epoch,
  output wire [45:0] op_payload,
  output wire        op_write,
  output wire [3:0]  op_table_number,
  output wire [63:0] op_wdata
);

  localparam TRAFFIC_BITS = 60;

  // ----------------------------------------------------------------------------
  // Traffic FIFO
  // ----------------------------------------------------------------------------

  reg  [1:0] ready_q;
  wire       traffic_push = notify_valid[0];
  wire       traffic_pop;
  wire       traffic_empty;
  wire [2:0] traffic_count;

  wire [TRAFFIC_BITS-1:0] traffic_word = {notify_data[64], notify_data[60:56], notify_data[55:48], notify_data[45:0]};
  wire [TRAFFIC_BITS-1:0] traffic_head;

  cre_bank_fifo #(
    .WIDTH        (TRAFFIC_BITS),
    .DEPTH        (4),
    .POINTER_BITS (2),
    .COUNT_BITS   (3)
  ) u_traffic_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (traffic_push),
    .push_data (traffic_word),
    .pop       (traffic_pop),
    .head      (traffic_head),
    .empty     (traffic_empty),
    .count     (traffic_count)
  );

  // ----------------------------------------------------------------------------
  // Class of the queued words
  // ----------------------------------------------------------------------------

  // The group's class goes with the word, so that a descriptor can take a job
  // entry without a table lookup in B1. It is looked up from a register in the
  // cycle after the push, to keep the 256-way select off the input port, and
  // a word that reaches the head in that cycle takes the lookup directly.
  reg       push_last;
  reg [7:0] push_group_last;
  reg [1:0] push_entry_last;
  reg [1:0] class_write_entry;
  reg [1:0] class_read_entry;
  reg [3:0] class_bits;

  always @(posedge clk) begin
    if (reset) begin
      push_last         <= 1'b0;
      class_write_entry <= 2'd0;
      class_read_entry  <= 2'd0;
    end else begin
      push_last <= traffic_push;
      if (traffic_push) begin
        class_write_entry <= class_write_entry + 2'd1;
      end
      if (traffic_pop) begin
        class_read_entry <= class_read_entry + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (traffic_push) begin
      push_group_last <= notify_data[55:48];
      push_entry_last <= class_write_entry;
    end
    if (push_last) begin
      class_bits[push_entry_last] <= notify_class;
    end
  end

  assign class_group = push_group_last;

  wire head_class = (push_last & (class_read_entry == push_entry_last)) ? notify_class : class_bits[class_read_entry];

  wire unused_notify_bits = &{1'b0, notify_data[78:77], notify_data[63:61], notify_data[47:46]};

  // ----------------------------------------------------------------------------
  // Table holding register
  // ----------------------------------------------------------------------------

  reg        hold_valid;
  reg        hold_write;
  reg [3:0]  hold_table;
  reg [7:0]  hold_index;
  reg [63:0] hold_data;

  wire table_push = notify_valid[1];

  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= table_push;
    end
  end

  always @(posedge clk) begin
    if (table_push) begin
      hold_write <= notify_data[79];
      hold_table <= notify_data[76:73];
      hold_index <= notify_data[72:65];
      hold_data  <= notify_data[63:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Ready registers
  // ----------------------------------------------------------------------------

  // Both readies act as credits. The top launches a word two cycles after it
  // sees a high ready, so the traffic ready counts the words that the readies
  // of this and the last cycle can still bring. Push and pop only pick the
  // bound at the end, to keep them off the count arithmetic.
  reg        traffic_ready_last;
  wire [3:0] traffic_claim = {1'b0, traffic_count} + {3'b000, ready_q[0]} + {3'b000, traffic_ready_last};
  reg        traffic_room;

  always @(*) begin
    case ({traffic_push, traffic_pop})
      2'b10:   traffic_room = (traffic_claim <= 4'd2);
      2'b01:   traffic_room = (traffic_claim <= 4'd4);
      default: traffic_room = (traffic_claim <= 4'd3);
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      ready_q            <= 2'b00;
      traffic_ready_last <= 1'b0;
    end else begin
      ready_q[0]         <= ~flags_busy & traffic_room;
      ready_q[1]         <= ~table_push;
      traffic_ready_last <= ready_q[0];
    end
  end

  assign ready = ready_q;

  // ----------------------------------------------------------------------------
  // Stage B1 selection
  // ----------------------------------------------------------------------------

  wire head_valid      = ~traffic_empty;
  wire head_descriptor = traffic_head[59];

  assign descriptor_request = head_valid & head_descriptor & ~hold_valid;
  assign traffic_pop        = head_valid & ~hold_valid & (~head_descriptor | descriptor_grant);

  assign op_valid        = hold_valid | traffic_pop;
  assign op_table        = hold_valid;
  assign op_kind         = head_descriptor;
  assign op_class        = head_class;
  assign op_group        = hold_valid ? hold_index : traffic_head[53:46];
  assign op_round        = traffic_head[58:56];
  assign op_epoch        = traffic_head[55:54];
  assign op_payload      = traffic_head[45:0];
  assign op_write        = hold_write;
  assign op_table_number = hold_table;
  assign op_wdata        = hold_data;

endmodule
