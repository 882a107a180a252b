// ============================================================================
// cre_bank_jobs.v : job table, bitmap memories and job issue
// ============================================================================

`include "cre_defines.vh"

module cre_bank_jobs #(
  parameter COPY_LANES = `CRE_COPY_LANES
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       scan_en,
  input  wire                       descriptor_request,
  input  wire                       descriptor_class,
  output wire                       descriptor_grant,
  output wire [3:0]                 descriptor_tag,
  input  wire [7:0]                 descriptor_group,
  input  wire [2:0]                 descriptor_slot,
  input  wire [45:0]                descriptor_payload,
  input  wire                       result_valid,
  input  wire [3:0]                 result_tag,
  input  wire                       result_drop,
  input  wire                       result_class,
  input  wire                       table_valid,
  input  wire                       table_write,
  input  wire [2:0]                 table_slot,
  input  wire [7:0]                 table_index,
  input  wire [63:0]                table_wdata,
  output wire [63:0]                bitmap_rdata,
  output wire                       normal_room,
  input  wire                       normal_ready,
  input  wire                       pick_valid,
  output wire                       pick_take,
  input  wire [7:0]                 pick_group,
  input  wire [2:0]                 pick_round,
  input  wire [2:0]                 pick_last,
  input  wire [1:0]                 pick_epoch,
  input  wire                       pick_class,
  output wire                       done_valid,
  output wire [7:0]                 done_group,
  output wire                       done_release,
  input  wire [7:0]                 query_group,
  output wire                       query_multicast,
  output wire                       job_valid,
  output wire                       job_class,
  output wire [3:0]                 job_tag,
  output wire [63:0]                job_bitmap,
  output wire [COPY_LANES-1:0]      job_lane_push,
  output wire [16*62-1:0]           entry_words,
  input  wire [COPY_LANES-1:0]      multicast_done,
  input  wire [4*COPY_LANES-1:0]    multicast_done_tag,
  input  wire [2*COPY_LANES-1:0]    barrier_done,
  input  wire [8*COPY_LANES-1:0]    barrier_done_tag
);

`ifdef CRE_FINAL_DROP
  localparam FINAL = 1;
`else
  localparam FINAL = 0;
`endif

  localparam LANES       = COPY_LANES;
  localparam SLICE       = 64 / LANES;
  localparam ENTRIES     = 16;
  localparam NORMAL_MAX  = 12;

  genvar e;
  genvar j;
  genvar s;

  // ----------------------------------------------------------------------------
  // Entry allocation
  // ----------------------------------------------------------------------------

  wire [ENTRIES-1:0] entry_valid;
  wire [ENTRIES-1:0] entry_class;
  wire [ENTRIES-1:0] free = ~entry_valid;

  reg  [3:0] lowest_free;
  reg  [3:0] highest_free;
  reg  [4:0] normal_count;

  always @* begin : allocation
    integer k;
    lowest_free  = 4'd0;
    highest_free = 4'd0;
    normal_count = 5'd0;
    for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
      if (free[k]) begin
        lowest_free = k[3:0];
      end
    end
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (free[k]) begin
        highest_free = k[3:0];
      end
      if (entry_valid[k] && !entry_class[k]) begin
        normal_count = normal_count + 5'd1;
      end
    end
  end

  wire any_free = |free;
  wire one_free = any_free & (lowest_free == highest_free);

  // Normal-class jobs may hold at most twelve entries in the final drop. The
  // bound is last cycle's count plus last cycle's normal allocations, to keep
  // the count out of the take path. It can only be high by the frees of that cycle.
  reg  [4:0] normal_count_q;
  reg  [1:0] normal_added_q;
  wire [5:0] normal_bound = {1'b0, normal_count_q} + {4'd0, normal_added_q};
  wire       normal_room_one = (FINAL == 0) | (normal_bound < NORMAL_MAX);
  wire       normal_room_two = (FINAL == 0) | (normal_bound < NORMAL_MAX - 1);

  assign normal_room = normal_room_one;

  // A bitmap table access holds the pick for one cycle.
  assign pick_take = pick_valid & any_free & ~table_valid & (pick_class | normal_room_one);

  // The picker takes the lowest free entry and a descriptor the highest, and
  // the picker wins the last one. The last normal entry is kept for the
  // picker while a normal group is ready.
  wire pick_normal         = pick_take & ~pick_class;
  wire descriptor_class_ok = descriptor_class | ((pick_normal | normal_ready) ? normal_room_two : normal_room_one);

  assign descriptor_grant = any_free & ~(one_free & pick_take) & descriptor_class_ok;
  assign descriptor_tag   = highest_free;

  wire descriptor_take = descriptor_request & descriptor_grant;

  always @(posedge clk) begin
    if (reset) begin
      normal_count_q <= 5'd0;
      normal_added_q <= 2'd0;
    end else begin
      normal_count_q <= normal_count;
      normal_added_q <= {1'b0, pick_normal} + {1'b0, descriptor_take & ~descriptor_class};
    end
  end

  wire [ENTRIES-1:0] pick_write       = pick_take ? (16'd1 << lowest_free) : 16'd0;
  wire [ENTRIES-1:0] descriptor_write = descriptor_take ? (16'd1 << highest_free) : 16'd0;
  wire [ENTRIES-1:0] result_hit       = result_valid ? (16'd1 << result_tag) : 16'd0;

  wire [60:0] descriptor_word = {1'b1, 1'b0, descriptor_slot, 2'b00, descriptor_group, descriptor_payload};

  // ----------------------------------------------------------------------------
  // Job issue
  // ----------------------------------------------------------------------------

  wire [3:0] pending_head;
  wire       pending_empty;
  wire [4:0] pending_count;
  wire       pending_push = result_valid & ~result_drop;
  wire       multicast_fire = ~pending_empty & ~pick_take & ~table_valid;

  cre_bank_fifo #(
    .WIDTH        (4),
    .DEPTH        (16),
    .POINTER_BITS (4),
    .COUNT_BITS   (5)
  ) u_pending (
    .clk       (clk),
    .reset     (reset),
    .push      (pending_push),
    .push_data (result_tag),
    .pop       (multicast_fire),
    .head      (pending_head),
    .empty     (pending_empty),
    .count     (pending_count)
  );

  wire [2:0]  pending_slot  = entry_words[62*pending_head + 56 +: 3];
  wire [7:0]  pending_group = entry_words[62*pending_head + 46 +: 8];
  wire        pending_class = entry_words[62*pending_head + 61];

  wire       issue_valid = pick_take | multicast_fire;
  wire [3:0] issue_tag   = pick_take ? lowest_free : pending_head;
  wire [2:0] issue_slot  = pick_take ? pick_round  : pending_slot;
  wire [7:0] issue_group = pick_take ? pick_group  : pending_group;
  wire       issue_class = pick_take ? pick_class  : pending_class;

  // ----------------------------------------------------------------------------
  // Bitmap memories
  // ----------------------------------------------------------------------------

  wire [63:0] bitmap_word [0:7];
  wire [7:0]  access_address = table_valid ? table_index : issue_group;
  wire [2:0]  access_slot    = table_valid ? table_slot  : issue_slot;

  // A pick reads all eight slots. Its round comes from a 256-way select of
  // the pick register, too late for the enable of one memory.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_bitmap
      cre_sram_256x64 u_bitmap (
        .clk   (clk),
        .ce    (pick_take | ((table_valid | multicast_fire) & (access_slot == s))),
        .we    (table_valid & table_write & (table_slot == s)),
        .addr  (access_address),
        .wdata (table_wdata),
        .rdata (bitmap_word[s])
      );
    end
  endgenerate

  reg       job_valid_q;
  reg [3:0] job_tag_q;
  reg       job_class_q;
  reg       job_pick_q;
  reg [2:0] job_last_q;
  reg [1:0] job_epoch_q;
  reg [7:0] job_group_q;
  reg [2:0] read_slot_q;

  always @(posedge clk) begin
    if (reset) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= issue_valid;
    end
  end

  always @(posedge clk) begin
    if (issue_valid || table_valid) begin
      read_slot_q <= access_slot;
    end
    if (issue_valid) begin
      job_tag_q   <= issue_tag;
      job_class_q <= issue_class;
      job_pick_q  <= pick_take;
      job_last_q  <= pick_last;
      job_epoch_q <= pick_epoch;
      job_group_q <= pick_group;
    end
  end

  assign bitmap_rdata = bitmap_word[read_slot_q];

  // ----------------------------------------------------------------------------
  // Job register: lane slices
  // ----------------------------------------------------------------------------

  wire [LANES-1:0] slice_busy;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_slice
      wire [SLICE-1:0] slice;
      genvar i;
      for (i = 0; i < SLICE; i = i + 1) begin : g_bit
        assign slice[i] = bitmap_rdata[((i / 8) * LANES + j) * 8 + (i % 8)];
      end
      assign slice_busy[j] = |slice;
    end
  endgenerate

  assign job_valid     = job_valid_q;
  assign job_class     = job_class_q;
  assign job_tag       = job_tag_q;
  assign job_bitmap    = bitmap_rdata;
  assign job_lane_push = job_valid_q ? slice_busy : {LANES{1'b0}};

  wire [ENTRIES-1:0] issue_hit = job_valid_q ? (16'd1 << job_tag_q) : 16'd0;

  // Barrier copy fields are written one cycle after the pick, when the
  // round of the group has been registered.
  wire [ENTRIES-1:0] barrier_write   = (job_valid_q & job_pick_q) ? issue_hit : 16'd0;
  wire               barrier_release = (read_slot_q >= job_last_q);
  wire [2:0]         barrier_round   = barrier_release ? 3'd0 : read_slot_q + 3'd1;
  wire [60:0]        barrier_word    = {1'b0, barrier_release, barrier_round, job_epoch_q, job_group_q, 46'd0};

  // ----------------------------------------------------------------------------
  // Lane completion
  // ----------------------------------------------------------------------------

  reg [ENTRIES*LANES-1:0] lane_clear;

  always @* begin : clears
    integer k;
    integer c;
    lane_clear = {ENTRIES*LANES{1'b0}};
    for (k = 0; k < LANES; k = k + 1) begin
      if (multicast_done[k]) begin
        lane_clear[multicast_done_tag[4*k +: 4]*LANES + k] = 1'b1;
      end
      for (c = 0; c < 2; c = c + 1) begin
        if (barrier_done[2*k+c]) begin
          lane_clear[barrier_done_tag[8*k+4*c +: 4]*LANES + k] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  wire [ENTRIES-1:0] entry_finished;
  wire [ENTRIES-1:0] entry_barrier;
  wire [ENTRIES-1:0] done_select;
  wire [ENTRIES*8-1:0] entry_group;
  wire [ENTRIES-1:0] entry_release;
  wire [ENTRIES-1:0] entry_multicast_match;

  // Barrier jobs report to the scheduler one at a time, in turn from the
  // entry after the last one reported.
  wire [ENTRIES-1:0] done_ready = entry_finished & entry_barrier;
  reg  [ENTRIES-1:0] done_above_q;
  wire [ENTRIES-1:0] done_upper = done_ready & done_above_q;
  wire [ENTRIES-1:0] done_pool  = (|done_upper) ? done_upper : done_ready;

  assign done_select = done_pool & (~done_pool + 16'd1);

  always @(posedge clk) begin
    if (reset) begin
      done_above_q <= {ENTRIES{1'b1}};
    end else if (|done_ready) begin
      done_above_q <= ~(done_select | (done_select - 16'd1));
    end
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg             valid_q;
      reg             kept_q;
      reg             barrier_q;
      reg             issued_q;
      wire            class_bit;
      reg [LANES-1:0] lane_busy_q;
      reg [60:0]      word_q;
      wire            word_clock;

      wire write_word = pick_write[e] | descriptor_write[e];
      wire load_word  = barrier_write[e] | descriptor_write[e];

      cre_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (load_word | reset),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      always @(posedge word_clock) begin
        if (barrier_write[e]) begin
          word_q <= barrier_word;
        end else if (descriptor_write[e]) begin
          word_q <= descriptor_word;
        end
      end

      wire finished = valid_q & issued_q & ~|lane_busy_q;
      wire release_entry = (finished & ~barrier_q) | done_select[e] | (result_hit[e] & result_drop);

      // A descriptor takes its entry before it reads the tables, and it is a
      // job of its group only once stage B3 has kept it (interface datasheet,
      // sections 3.4 and 6.3). The idle query counts only kept entries. A
      // result names only an entry that holds its descriptor, and every
      // write clears the bit, so a barrier job's entry is never kept.
      always @(posedge clk) begin
        if (reset) begin
          valid_q     <= 1'b0;
          kept_q      <= 1'b0;
          issued_q    <= 1'b0;
          lane_busy_q <= {LANES{1'b0}};
        end else begin
          if (write_word) begin
            valid_q     <= 1'b1;
            kept_q      <= 1'b0;
            issued_q    <= 1'b0;
            lane_busy_q <= {LANES{1'b0}};
          end else begin
            if (release_entry) begin
              valid_q <= 1'b0;
            end
            if (result_hit[e] & ~result_drop) begin
              kept_q <= 1'b1;
            end
            if (issue_hit[e]) begin
              issued_q    <= 1'b1;
              lane_busy_q <= slice_busy;
            end else begin
              lane_busy_q <= lane_busy_q & ~lane_clear[e*LANES +: LANES];
            end
          end
        end
      end

      always @(posedge clk) begin
        if (write_word) begin
          barrier_q <= pick_write[e];
        end
      end

      if (FINAL != 0) begin : g_class
        reg class_q;

        always @(posedge clk) begin
          if (pick_write[e]) begin
            class_q <= pick_class;
          end else if (descriptor_write[e]) begin
            class_q <= descriptor_class;
          end else if (result_hit[e]) begin
            class_q <= result_class;
          end
        end

        assign class_bit = class_q;
      end else begin : g_single_class
        assign class_bit = 1'b0;
      end

      assign entry_valid[e]           = valid_q;
      assign entry_class[e]           = class_bit;
      assign entry_barrier[e]         = barrier_q;
      assign entry_finished[e]        = finished;
      assign entry_group[8*e +: 8]    = word_q[53:46];
      assign entry_release[e]         = word_q[59];
      assign entry_multicast_match[e] = valid_q & kept_q & (word_q[53:46] == query_group);
      assign entry_words[62*e +: 62]  = {class_bit, word_q};
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Job done and idle query
  // ----------------------------------------------------------------------------

  reg [7:0] done_group_mux;
  reg       done_release_mux;

  always @* begin : done_mux
    integer k;
    done_group_mux   = 8'd0;
    done_release_mux = 1'b0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (done_select[k]) begin
        done_group_mux   = done_group_mux | entry_group[8*k +: 8];
        done_release_mux = done_release_mux | entry_release[k];
      end
    end
  end

  reg       done_valid_q;
  reg [7:0] done_group_q;
  reg       done_release_q;

  always @(posedge clk) begin
    if (reset) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= |done_select;
    end
  end

  always @(posedge clk) begin
    done_group_q   <= done_group_mux;
    done_release_q <= done_release_mux;
  end

  assign done_valid      = done_valid_q;
  assign done_group      = done_group_q;
  assign done_release    = done_release_q;
  assign query_multicast = |entry_multicast_match;

  wire unused_jobs = &{1'b0, pending_count, result_class};

endmodule
