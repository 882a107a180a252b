// ============================================================================
// cre_bank_sched.v : group state registers and round-robin picker
// ============================================================================

module cre_bank_sched (
  input  wire        clk,
  input  wire        reset,
  input  wire        update_valid,
  input  wire [7:0]  update_group,
  input  wire        update_completion,
  input  wire [2:0]  update_round,
  input  wire        update_load_header,
  input  wire [2:0]  update_last,
  input  wire        update_class,
  input  wire        update_load_epoch,
  input  wire [1:0]  update_epoch,
  input  wire        update_restart,
  output wire        overflow,
  input  wire        done_valid,
  input  wire [7:0]  done_group,
  input  wire        done_release,
  input  wire [7:0]  epoch_group,
  output wire [1:0]  epoch_value,
  output wire        epoch_loaded,
  input  wire [7:0]  class_group,
  output wire        class_value,
  input  wire [7:0]  state_group,
  output wire [2:0]  state_round,
  output wire        state_busy,
  output wire [1:0]  state_epoch,
  output wire        state_loaded,
  output wire        state_ready,
  output wire [15:0] state_completions,
  input  wire        normal_room,
  output wire        normal_ready,
  input  wire        pick_take,
  output wire        pick_valid,
  output wire [7:0]  pick_group,
  output wire [2:0]  pick_round,
  output wire [2:0]  pick_last,
  output wire [1:0]  pick_epoch,
  output wire        pick_class
);

`ifdef CRE_FINAL_DROP
  localparam CLASSES = 2;
`else
  localparam CLASSES = 1;
`endif

  localparam GROUPS = 256;

  genvar g;
  genvar c;

  // ----------------------------------------------------------------------------
  // Group state
  // ----------------------------------------------------------------------------

  reg                  pick_valid_q;
  reg  [7:0]           pick_group_q;
  reg  [255:0]         pick_onehot_q;
  reg                  pick_class_q;

  wire [GROUPS-1:0]    update_hit = update_valid ? (256'd1 << update_group) : 256'd0;
  wire [GROUPS-1:0]    done_hit   = done_valid ? (256'd1 << done_group) : 256'd0;
  wire [GROUPS-1:0]    take_hit   = pick_take ? pick_onehot_q : 256'd0;
  wire [7:0]           update_round_onehot = update_completion ? (8'd1 << update_round) : 8'd0;
  wire [GROUPS-1:0]    group_ready;
  wire [GROUPS-1:0]    group_class;
  wire [GROUPS-1:0]    group_busy;
  wire [GROUPS-1:0]    group_loaded;
  wire [3*GROUPS-1:0]  group_round;
  wire [3*GROUPS-1:0]  group_last;
  wire [2*GROUPS-1:0]  group_epoch;
  wire [16*GROUPS-1:0] group_completions;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      reg  [2:0]  round_q;
      reg  [2:0]  last_q;
      reg         busy_q;
      reg         ready_q;
      reg  [15:0] completions_q;
      reg  [1:0]  epoch_q;
      reg         loaded_q;

      wire       restart      = update_hit[g] & update_restart;
      wire       release_done = done_hit[g] & done_release;
      wire [7:0] round_onehot = 8'd1 << round_q;
      wire [7:0] added        = update_hit[g] ? update_round_onehot : 8'd0;
      wire [2:0] round_next   = (restart | release_done) ? 3'd0 :
                                done_hit[g]              ? round_q + 3'd1 :
                                                           round_q;
      wire       busy_kept    = busy_q & ~done_hit[g];

      // A completion that meets a round holding two is dropped, even when the
      // issue of the same cycle takes one of them.
      wire [15:0] completions_next;
      genvar k;
      for (k = 0; k < 8; k = k + 1) begin : g_round
        wire [1:0] held  = completions_q[2*k +: 2];
        wire       added_one = added[k] & (held != 2'd2);
        wire       taken_one = take_hit[g] & round_onehot[k];

        assign completions_next[2*k +: 2] = held + {1'b0, added_one} - {1'b0, taken_one};
      end

      // Ready for each round the group can hold next cycle, so that the late
      // group decodes only steer the last select.
      wire [2:0] round_step    = round_q + 3'd1;
      wire       completion    = update_hit[g] & update_completion;
      wire       recorded_stay = (completions_q[{round_q, 1'b0} +: 2] != 2'd0) | (completion & (update_round == round_q));
      wire       recorded_step = (completions_q[{round_step, 1'b0} +: 2] != 2'd0) | (completion & (update_round == round_step));
      wire       recorded_zero = (completions_q[1:0] != 2'd0) | (completion & (update_round == 3'd0));

      always @(posedge clk) begin
        if (reset) begin
          round_q       <= 3'd0;
          busy_q        <= 1'b0;
          ready_q       <= 1'b0;
          completions_q <= 16'd0;
          loaded_q      <= 1'b0;
        end else begin
          round_q       <= round_next;
          completions_q <= restart ? 16'd0 : completions_next;
          busy_q        <= busy_kept | take_hit[g];
          ready_q       <= ~take_hit[g] & ~busy_kept & ~restart &
                           (release_done ? recorded_zero : done_hit[g] ? recorded_step : recorded_stay);
          if (update_hit[g] && update_load_epoch) begin
            loaded_q <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (update_hit[g] && update_load_header) begin
          last_q <= update_last;
        end
        if (update_hit[g] && update_load_epoch) begin
          epoch_q <= update_epoch;
        end else if (release_done) begin
          epoch_q <= epoch_q + 2'd1;
        end
      end

      if (CLASSES > 1) begin : g_class
        reg class_q;

        always @(posedge clk) begin
          if (reset) begin
            class_q <= 1'b0;
          end else if (update_hit[g] && update_load_header) begin
            class_q <= update_class;
          end
        end

        assign group_class[g] = class_q;
      end else begin : g_single_class
        assign group_class[g] = 1'b0;
      end

      assign group_ready[g]                = ready_q;
      assign group_busy[g]                 = busy_q;
      assign group_loaded[g]               = loaded_q;
      assign group_round[3*g +: 3]         = round_q;
      assign group_last[3*g +: 3]          = last_q;
      assign group_epoch[2*g +: 2]         = epoch_q;
      assign group_completions[16*g +: 16] = completions_q;
    end
  endgenerate

  // The overflow test shares the state read, whose group register is a copy of
  // the update's group. Its flag takes two cycles.
  reg overflow_found_q;
  reg overflow_q;

  always @(posedge clk) begin
    if (reset) begin
      overflow_found_q <= 1'b0;
      overflow_q       <= 1'b0;
    end else begin
      overflow_found_q <= update_valid & update_completion & (state_completions[{update_round, 1'b0} +: 2] == 2'd2);
      overflow_q       <= overflow_found_q;
    end
  end

  assign overflow = overflow_q;

  wire unused_class = &{1'b0, update_class};

  // ----------------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------------

  assign epoch_value       = group_epoch[2*epoch_group +: 2];
  assign epoch_loaded      = group_loaded[epoch_group];
  assign class_value       = group_class[class_group];
  assign state_round       = group_round[3*state_group +: 3];
  assign state_busy        = group_busy[state_group];
  assign state_epoch       = group_epoch[2*state_group +: 2];
  assign state_loaded      = group_loaded[state_group];
  assign state_ready       = group_ready[state_group];
  assign state_completions = group_completions[16*state_group +: 16];

  // ----------------------------------------------------------------------------
  // Picker
  // ----------------------------------------------------------------------------

  function [4:0] first16;
    input [15:0] vector;
    integer k;
    begin
      first16 = 5'd0;
      for (k = 15; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first16 = {1'b1, k[3:0]};
        end
      end
    end
  endfunction

  // Two-level find-first: {any, index, one-hot}
  function [264:0] first256;
    input [255:0] vector;
    integer b;
    reg [15:0]  block_any;
    reg [63:0]  block_first;
    reg [255:0] local_onehot;
    reg [15:0]  block_onehot;
    reg [255:0] onehot;
    reg [4:0]   block;
    reg [4:0]   local_first;
    begin
      for (b = 0; b < 16; b = b + 1) begin
        local_first                = first16(vector[16*b +: 16]);
        block_any[b]               = local_first[4];
        block_first[4*b +: 4]      = local_first[3:0];
        local_onehot[16*b +: 16]   = vector[16*b +: 16] & (~vector[16*b +: 16] + 16'd1);
      end
      block        = first16(block_any);
      block_onehot = block_any & (~block_any + 16'd1);
      for (b = 0; b < 16; b = b + 1) begin
        onehot[16*b +: 16] = block_onehot[b] ? local_onehot[16*b +: 16] : 16'd0;
      end
      first256 = {block[4], block[3:0], block_first[4*block[3:0] +: 4], onehot};
    end
  endfunction

  // The pick is registered, and the issue that takes it in the next cycle
  // updates the group. The registered group is kept out of the next pick
  // because its ready bit falls one cycle late once taken. A pick that is
  // not taken is held until it is, so that an entry freed in any cycle meets
  // a valid pick. Only a normal pick without normal room is given up, to let
  // the priority class go ahead.
  reg        restart_q;
  reg  [7:0] restart_group_q;
  wire [GROUPS-1:0] candidates = group_ready & ~pick_onehot_q;

  wire [CLASSES-1:0]        class_any;
  wire [8*CLASSES-1:0]      class_index;
  wire [GROUPS*CLASSES-1:0] class_onehot;

  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : g_picker
      reg  [15:0] block_after;
      reg  [15:0] block_at;
      reg  [15:0] local_from;

      wire [GROUPS-1:0] request = candidates & ((c == 0) ? ~group_class : group_class);
      wire [GROUPS-1:0] upper;
      genvar b;
      for (b = 0; b < 16; b = b + 1) begin : g_mask
        assign upper[16*b +: 16] = request[16*b +: 16] & ({16{block_after[b]}} | ({16{block_at[b]}} & local_from));
      end

      wire [264:0] upper_first = first256(upper);
      wire [264:0] any_first   = first256(request);

      // Round-robin pointer just after the last group taken
      wire [7:0] next_pointer = pick_group_q + 8'd1;

      always @(posedge clk) begin
        if (reset) begin
          block_after <= 16'hFFFE;
          block_at    <= 16'h0001;
          local_from  <= 16'hFFFF;
        end else if (pick_take && pick_class_q == c) begin
          block_after <= ~((16'd2 << next_pointer[7:4]) - 16'd1);
          block_at    <= 16'd1 << next_pointer[7:4];
          local_from  <= ~((16'd1 << next_pointer[3:0]) - 16'd1);
        end
      end

      assign class_any[c]                      = any_first[264];
      assign class_index[8*c +: 8]             = upper_first[264] ? upper_first[263:256] : any_first[263:256];
      assign class_onehot[GROUPS*c +: GROUPS]  = upper_first[264] ? upper_first[255:0] : any_first[255:0];
    end
  endgenerate

  // Class choice. The normal class is held back when its job entries are used
  // up. The turn counter holds the priority takes since the last normal take,
  // and stays at seven until a normal pick is taken, so that a normal pick
  // that waits for an entry, or a normal class without room, keeps its turn.
  // The take of this cycle counts already: a priority take makes the seventh
  // from six, and a normal take is the turn itself. A normal pick that is not
  // taken leaves the turn open.
  wire normal_found = class_any[0] & normal_room;
  wire selected_class;

  generate
    if (CLASSES > 1) begin : g_turn
      reg  [2:0] pick_turn;
      wire       priority_take = pick_take & pick_class_q;
      wire       normal_take   = pick_take & ~pick_class_q;
      wire       turn_due      = (pick_turn == 3'd7) | ((pick_turn == 3'd6) & priority_take);
      wire       normal_turn   = normal_found & (~class_any[1] | (turn_due & ~normal_take));

      always @(posedge clk) begin
        if (reset) begin
          pick_turn <= 3'd0;
        end else if (pick_take) begin
          pick_turn <= ~pick_class_q ? 3'd0 :
                       (pick_turn == 3'd7) ? 3'd7 : pick_turn + 3'd1;
        end
      end

      assign selected_class = class_any[1] & ~normal_turn;
    end else begin : g_single_turn
      assign selected_class = 1'b0;
    end
  endgenerate

  wire pick_found = class_any[CLASSES-1] | normal_found;
  wire pick_hold  = pick_valid & ~pick_take & (pick_class_q | normal_room);

  always @(posedge clk) begin
    if (reset) begin
      pick_valid_q  <= 1'b0;
      pick_onehot_q <= 256'd0;
      restart_q     <= 1'b0;
    end else begin
      if (!pick_hold) begin
        pick_valid_q  <= pick_found;
        pick_onehot_q <= pick_found ? class_onehot[GROUPS*selected_class +: GROUPS] : 256'd0;
      end
      restart_q <= update_valid & update_restart;
    end
  end

  always @(posedge clk) begin
    if (!pick_hold) begin
      pick_group_q <= class_index[8*selected_class +: 8];
      pick_class_q <= selected_class;
    end
    restart_group_q <= update_group;
  end

  // A normal group that is ready keeps the last normal job entry from
  // descriptors, since its pick is only made once the entry is free.
  reg normal_ready_q;

  always @(posedge clk) begin
    if (reset) begin
      normal_ready_q <= 1'b0;
    end else begin
      normal_ready_q <= |(group_ready & ~group_class);
    end
  end

  assign normal_ready = normal_ready_q;

  // ----------------------------------------------------------------------------
  // Pick result
  // ----------------------------------------------------------------------------

  // A header write that enables the picked group in the cycle of the pick
  // clears its completions, so that pick is void.

  assign pick_valid   = pick_valid_q & ~(restart_q & (restart_group_q == pick_group_q));
  assign pick_group   = pick_group_q;
  assign pick_round   = group_round[3*pick_group_q +: 3];
  assign pick_last    = group_last[3*pick_group_q +: 3];
  assign pick_epoch   = group_epoch[2*pick_group_q +: 2];
  assign pick_class   = pick_class_q;

endmodule
