// ============================================================================
// cre_bank.v : barrier counting and copy generation for one bank
// ============================================================================

`include "cre_defines.vh"

module cre_bank #(
  parameter COPY_LANES = `CRE_COPY_LANES,
  parameter PORT_BITS  = (COPY_LANES == 8) ? 3 : (COPY_LANES == 4) ? 4 : 5
) (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire [1:0]                      notify_valid,
  output wire [1:0]                      notify_ready,
  input  wire [79:0]                     notify_data,
  output wire                            status_valid,
  output wire [67:0]                     status_data,
  output wire [COPY_LANES-1:0]           lane_valid,
  output wire [COPY_LANES*PORT_BITS-1:0] lane_port,
  output wire [COPY_LANES*64-1:0]        lane_copy,
  input  wire [2*COPY_LANES-1:0]         lane_accept,
  input  wire                            scan_en,
  input  wire                            test_mode,
  input  wire [`CRE_BANK_CHAINS-1:0]     scan_in,
  output wire [`CRE_BANK_CHAINS-1:0]     scan_out
);

  genvar j;

  // ----------------------------------------------------------------------------
  // Reset and input registers
  // ----------------------------------------------------------------------------

  reg                    reset;
  reg [2*COPY_LANES-1:0] accept_q;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Each copy lane has a reset register of its own to split the reset tree.
  reg [COPY_LANES-1:0] lane_reset;

  always @(posedge clk) begin
    lane_reset <= {COPY_LANES{~rst_n}};
  end

  always @(posedge clk) begin
    if (reset) begin
      accept_q <= {2*COPY_LANES{1'b0}};
    end else begin
      accept_q <= lane_accept;
    end
  end

  // Chains are stitched in layout, and the clock gates take scan_en directly.
  assign scan_out = {`CRE_BANK_CHAINS{1'b0}};

  wire unused_test = &{1'b0, test_mode, scan_in};

  // ----------------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------------

  wire [1:0]  ingress_ready;
  wire        notify_class;
  wire [7:0]  class_group;
  wire        descriptor_class;
  wire        flags_busy;
  wire        descriptor_request;
  wire        descriptor_grant;
  wire [3:0]  descriptor_tag;
  wire        op_valid;
  wire        op_table;
  wire        op_kind;
  wire [7:0]  op_group;
  wire [2:0]  op_round;
  wire [1:0]  op_epoch;
  wire [45:0] op_payload;
  wire        op_write;
  wire [3:0]  op_table_number;
  wire [63:0] op_wdata;

  cre_bank_ingress u_ingress (
    .clk                (clk),
    .reset              (reset),
    .flags_busy         (flags_busy),
    .notify_valid       (notify_valid),
    .notify_data        (notify_data),
    .class_group        (class_group),
    .notify_class       (notify_class),
    .ready              (ingress_ready),
    .descriptor_request (descriptor_request),
    .descriptor_grant   (descriptor_grant),
    .op_valid           (op_valid),
    .op_table           (op_table),
    .op_kind            (op_kind),
    .op_class           (descriptor_class),
    .op_group           (op_group),
    .op_round           (op_round),
    .op_epoch           (op_epoch),
    .op_payload         (op_payload),
    .op_write           (op_write),
    .op_table_number    (op_table_number),
    .op_wdata           (op_wdata)
  );

  // Held low by a copy of the registered reset kept near the ports, since the
  // feed of the top is reset by the same synchronizer and launches nothing
  // meanwhile.
  reg ready_reset;

  always @(posedge clk) begin
    ready_reset <= ~rst_n;
  end

  assign notify_ready = ingress_ready & {2{~ready_reset}};

  // ----------------------------------------------------------------------------
  // Counting pipeline
  // ----------------------------------------------------------------------------

  wire [63:0] bitmap_rdata;
  wire [7:0]  epoch_group;
  wire [1:0]  epoch_value;
  wire        epoch_loaded;
  wire [2:0]  state_round;
  wire        state_busy;
  wire [1:0]  state_epoch;
  wire [7:0]  state_group;
  wire        state_loaded;
  wire        state_ready;
  wire [15:0] state_completions;
  wire        state_multicast;
  wire        update_valid;
  wire [7:0]  update_group;
  wire        update_completion;
  wire [2:0]  update_round;
  wire        update_load_header;
  wire [2:0]  update_last;
  wire        update_class;
  wire        update_load_epoch;
  wire [1:0]  update_epoch;
  wire        update_restart;
  wire        result_valid;
  wire [3:0]  result_tag;
  wire        result_drop;
  wire        result_class;
  wire        overflow;
  wire        done_valid;
  wire [7:0]  done_group;
  wire        done_release;

  cre_bank_count u_count (
    .clk                (clk),
    .reset              (reset),
    .flags_busy         (flags_busy),
    .op_valid           (op_valid),
    .op_table           (op_table),
    .op_kind            (op_kind),
    .op_group           (op_group),
    .op_round           (op_round),
    .op_epoch           (op_epoch),
    .op_write           (op_write),
    .op_table_number    (op_table_number),
    .op_wdata           (op_wdata),
    .op_tag             (descriptor_tag),
    .bitmap_rdata       (bitmap_rdata),
    .epoch_group        (epoch_group),
    .epoch_value        (epoch_value),
    .epoch_loaded       (epoch_loaded),
    .state_group        (state_group),
    .state_round        (state_round),
    .state_busy         (state_busy),
    .state_epoch        (state_epoch),
    .state_loaded       (state_loaded),
    .state_ready        (state_ready),
    .state_completions  (state_completions),
    .state_multicast    (state_multicast),
    .update_valid       (update_valid),
    .update_group       (update_group),
    .update_completion  (update_completion),
    .update_round       (update_round),
    .update_load_header (update_load_header),
    .update_last        (update_last),
    .update_class       (update_class),
    .update_load_epoch  (update_load_epoch),
    .update_epoch       (update_epoch),
    .update_restart     (update_restart),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_drop        (result_drop),
    .result_class       (result_class),
    .overflow           (overflow),
    .release_done       (done_valid & done_release),
    .release_group      (done_group),
    .status_valid       (status_valid),
    .status_data        (status_data)
  );

  // ----------------------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------------------

  wire       normal_room;
  wire       normal_ready;
  wire       pick_valid;
  wire       pick_take;
  wire [7:0] pick_group;
  wire [2:0] pick_round;
  wire [2:0] pick_last;
  wire [1:0] pick_epoch;
  wire       pick_class;

  cre_bank_sched u_sched (
    .clk                (clk),
    .reset              (reset),
    .update_valid       (update_valid),
    .update_group       (update_group),
    .update_completion  (update_completion),
    .update_round       (update_round),
    .update_load_header (update_load_header),
    .update_last        (update_last),
    .update_class       (update_class),
    .update_load_epoch  (update_load_epoch),
    .update_epoch       (update_epoch),
    .update_restart     (update_restart),
    .overflow           (overflow),
    .done_valid         (done_valid),
    .done_group         (done_group),
    .done_release       (done_release),
    .epoch_group        (epoch_group),
    .epoch_value        (epoch_value),
    .epoch_loaded       (epoch_loaded),
    .class_group        (class_group),
    .class_value        (notify_class),
    .state_group        (state_group),
    .state_round        (state_round),
    .state_busy         (state_busy),
    .state_epoch        (state_epoch),
    .state_loaded       (state_loaded),
    .state_ready        (state_ready),
    .state_completions  (state_completions),
    .normal_room        (normal_room),
    .normal_ready       (normal_ready),
    .pick_take          (pick_take),
    .pick_valid         (pick_valid),
    .pick_group         (pick_group),
    .pick_round         (pick_round),
    .pick_last          (pick_last),
    .pick_epoch         (pick_epoch),
    .pick_class         (pick_class)
  );

  // ----------------------------------------------------------------------------
  // Job table
  // ----------------------------------------------------------------------------

  wire                      table_bitmap = op_table & ~op_table_number[3];
  wire                      job_valid;
  wire                      job_class;
  wire [3:0]                job_tag;
  wire [63:0]               job_bitmap;
  wire [COPY_LANES-1:0]     job_lane_push;
  wire [16*62-1:0]          entry_words;
  wire [COPY_LANES-1:0]     multicast_done;
  wire [4*COPY_LANES-1:0]   multicast_done_tag;
  wire [2*COPY_LANES-1:0]   barrier_done;
  wire [8*COPY_LANES-1:0]   barrier_done_tag;

  cre_bank_jobs #(
    .COPY_LANES (COPY_LANES)
  ) u_jobs (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .descriptor_request (descriptor_request),
    .descriptor_class   (descriptor_class),
    .descriptor_grant   (descriptor_grant),
    .descriptor_tag     (descriptor_tag),
    .descriptor_group   (op_group),
    .descriptor_slot    (op_round),
    .descriptor_payload (op_payload),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_drop        (result_drop),
    .result_class       (result_class),
    .table_valid        (table_bitmap),
    .table_write        (op_write),
    .table_slot         (op_table_number[2:0]),
    .table_index        (op_group),
    .table_wdata        (op_wdata),
    .bitmap_rdata       (bitmap_rdata),
    .normal_room        (normal_room),
    .normal_ready       (normal_ready),
    .pick_valid         (pick_valid),
    .pick_take          (pick_take),
    .pick_group         (pick_group),
    .pick_round         (pick_round),
    .pick_last          (pick_last),
    .pick_epoch         (pick_epoch),
    .pick_class         (pick_class),
    .done_valid         (done_valid),
    .done_group         (done_group),
    .done_release       (done_release),
    .query_group        (state_group),
    .query_multicast    (state_multicast),
    .job_valid          (job_valid),
    .job_class          (job_class),
    .job_tag            (job_tag),
    .job_bitmap         (job_bitmap),
    .job_lane_push      (job_lane_push),
    .entry_words        (entry_words),
    .multicast_done     (multicast_done),
    .multicast_done_tag (multicast_done_tag),
    .barrier_done       (barrier_done),
    .barrier_done_tag   (barrier_done_tag)
  );

  // ----------------------------------------------------------------------------
  // Copy lanes
  // ----------------------------------------------------------------------------

  generate
    for (j = 0; j < COPY_LANES; j = j + 1) begin : g_lane
      cre_bank_lane #(
        .COPY_LANES (COPY_LANES),
        .LANE       (j),
        .PORT_BITS  (PORT_BITS)
      ) u_lane (
        .clk                (clk),
        .reset              (lane_reset[j]),
        .scan_en            (scan_en),
        .job_valid          (job_valid),
        .push               (job_lane_push[j]),
        .push_class         (job_class),
        .push_tag           (job_tag),
        .push_bitmap        (job_bitmap),
        .entry_words        (entry_words),
        .accept_port        (lane_accept[2*j +: 2]),
        .accept             (accept_q[2*j +: 2]),
        .lane_valid         (lane_valid[j]),
        .lane_port          (lane_port[PORT_BITS*j +: PORT_BITS]),
        .lane_copy          (lane_copy[64*j +: 64]),
        .multicast_done     (multicast_done[j]),
        .multicast_done_tag (multicast_done_tag[4*j +: 4]),
        .barrier_done       (barrier_done[2*j +: 2]),
        .barrier_done_tag   (barrier_done_tag[8*j +: 8])
      );
    end
  endgenerate

endmodule
