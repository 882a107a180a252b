// ============================================================================
// cre_bank_count.v : header, arrival counts and table responses
// ============================================================================

module cre_bank_count (
  input  wire        clk,
  input  wire        reset,
  output wire        flags_busy,
  input  wire        op_valid,
  input  wire        op_table,
  input  wire        op_kind,
  input  wire [7:0]  op_group,
  input  wire [2:0]  op_round,
  input  wire [1:0]  op_epoch,
  input  wire        op_write,
  input  wire [3:0]  op_table_number,
  input  wire [63:0] op_wdata,
  input  wire [3:0]  op_tag,
  input  wire [63:0] bitmap_rdata,
  output wire [7:0]  epoch_group,
  input  wire [1:0]  epoch_value,
  input  wire        epoch_loaded,
  output wire [7:0]  state_group,
  input  wire [2:0]  state_round,
  input  wire        state_busy,
  input  wire [1:0]  state_epoch,
  input  wire        state_loaded,
  input  wire        state_ready,
  input  wire [15:0] state_completions,
  input  wire        state_multicast,
  output wire        update_valid,
  output wire [7:0]  update_group,
  output wire        update_completion,
  output wire [2:0]  update_round,
  output wire        update_load_header,
  output wire [2:0]  update_last,
  output wire        update_class,
  output wire        update_load_epoch,
  output wire [1:0]  update_epoch,
  output wire        update_restart,
  output wire        result_valid,
  output wire [3:0]  result_tag,
  output wire        result_drop,
  output wire        result_class,
  input  wire        overflow,
  input  wire        release_done,
  input  wire [7:0]  release_group,
  output wire        status_valid,
  output wire [67:0] status_data
);

  localparam [3:0] TABLE_HEADER = 4'd8;
  localparam [3:0] TABLE_STATE  = 4'd9;

  // ----------------------------------------------------------------------------
  // Flags clear after reset
  // ----------------------------------------------------------------------------

  reg       clear_busy;
  reg [6:0] clear_address;

  always @(posedge clk) begin
    if (reset) begin
      clear_busy    <= 1'b1;
      clear_address <= 7'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign flags_busy = clear_busy;

  // ----------------------------------------------------------------------------
  // Stage B1: table reads
  // ----------------------------------------------------------------------------

  wire        op_notify       = op_valid & ~op_table & ~op_kind;
  wire        op_header_table = op_valid & op_table & (op_table_number == TABLE_HEADER);
  wire        op_state_table  = op_valid & op_table & (op_table_number == TABLE_STATE);
  wire        header_enable   = (op_valid & ~op_table) | op_header_table | op_state_table;
  wire        header_write    = op_header_table & op_write;
  wire [63:0] header_rdata;
  wire [63:0] flags_rdata [0:1];

  reg  [7:0]  b3_group;
  reg  [7:0]  b3_state_group;
  reg         b3_load_epoch;
  reg  [1:0]  b3_epoch;
  reg         b3_flags_write;
  reg  [63:0] b3_flags_word;
  reg         b2_valid;
  reg  [7:0]  b2_group;

  cre_sram_256x64 u_header (
    .clk   (clk),
    .ce    (header_enable),
    .we    (header_write),
    .addr  (op_group),
    .wdata (op_wdata),
    .rdata (header_rdata)
  );

  wire [1:0]  flags_wen;
  wire [6:0]  flags_waddr = clear_busy ? clear_address : b3_group[6:0];
  wire [63:0] flags_wdata = clear_busy ? 64'd0 : b3_flags_word;

  assign flags_wen[0] = ~reset & (clear_busy | (b3_flags_write & ~b3_group[7]));
  assign flags_wen[1] = ~reset & (clear_busy | (b3_flags_write & b3_group[7]));

  cre_sram_128x64_2p u_flags0 (
    .clk   (clk),
    .wen   (flags_wen[0]),
    .waddr (flags_waddr),
    .wdata (flags_wdata),
    .ren   (op_notify & ~op_group[7]),
    .raddr (op_group[6:0]),
    .rdata (flags_rdata[0])
  );

  cre_sram_128x64_2p u_flags1 (
    .clk   (clk),
    .wen   (flags_wen[1]),
    .waddr (flags_waddr),
    .wdata (flags_wdata),
    .ren   (op_notify & op_group[7]),
    .raddr (op_group[6:0]),
    .rdata (flags_rdata[1])
  );

  // Later stages can still change the word or epoch this op reads, so the
  // group matches are taken here and settled against their writes in B2.
  wire match_b3 = b2_valid & (op_group == b2_group);
  wire same_b3  = (op_group == b3_group);
  wire match_b4 = b3_flags_write & same_b3;

  // Epoch read, settled against the scheduler writes of this cycle
  wire       epoch_load_now    = b3_load_epoch & same_b3;
  wire       epoch_release_now = release_done & (release_group == op_group);
  wire [1:0] epoch_read        = epoch_load_now    ? b3_epoch :
                                 epoch_release_now ? epoch_value + 2'd1 :
                                                     epoch_value;

  assign epoch_group = op_group;

  // ----------------------------------------------------------------------------
  // Stage B2 register
  // ----------------------------------------------------------------------------

  reg        b2_table;
  reg        b2_kind;
  reg [2:0]  b2_round;
  reg [1:0]  b2_epoch;
  reg        b2_write;
  reg [3:0]  b2_table_number;
  reg [5:0]  b2_new_header;
  reg        b2_new_enable;
  reg [3:0]  b2_tag;
  reg        b2_match_b3;
  reg        b2_match_b4;
  reg  [1:0] b2_epoch_read;
  reg        b2_epoch_loaded;

  always @(posedge clk) begin
    if (reset) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= op_valid;
    end
  end

  always @(posedge clk) begin
    if (op_valid) begin
      b2_table        <= op_table;
      b2_kind         <= op_kind;
      b2_group        <= op_group;
      b2_round        <= op_round;
      b2_epoch        <= op_epoch;
      b2_write        <= op_write;
      b2_table_number <= op_table_number;
      b2_new_header   <= {op_wdata[62:60], op_wdata[3:1]};
      b2_new_enable   <= op_wdata[0];
      b2_tag          <= op_tag;
      b2_match_b3     <= match_b3;
      b2_match_b4     <= match_b4;
      b2_epoch_read   <= epoch_read;
      b2_epoch_loaded <= epoch_loaded | epoch_load_now;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage B2: count and completion
  // ----------------------------------------------------------------------------

  reg  [63:0] b4_flags_word;

  wire        b2_notify       = b2_valid & ~b2_table & ~b2_kind;
  wire        b2_descriptor   = b2_valid & ~b2_table & b2_kind;
  wire        b2_header_table = b2_valid & b2_table & (b2_table_number == TABLE_HEADER);
  wire        b2_state_table  = b2_valid & b2_table & (b2_table_number == TABLE_STATE);
  wire        b2_bitmap_table = b2_valid & b2_table & ~b2_table_number[3];
  wire        b2_header_write = b2_header_table & b2_write;
  wire        b2_has_header   = (b2_valid & ~b2_table) | b2_header_table | b2_state_table;

  wire [63:0] header = header_rdata;
  wire [63:0] flags_stored = b2_group[7] ? flags_rdata[1] : flags_rdata[0];

  // The register file returns the old word when it is read in the cycle it is
  // written, so the two newest writes are taken from their registers.
  wire [63:0] flags_word = (b2_match_b3 & b3_flags_write) ? b3_flags_word :
                           b2_match_b4                    ? b4_flags_word :
                                                            flags_stored;

  wire [7:0]  round_select = 8'd1 << b2_round;
  wire [7:0]  round_hit;
  wire [63:0] flags_counted;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_round
      wire [7:0] count     = flags_word[8*r +: 8];
      wire [7:0] increment = count + 8'd1;
      wire [6:0] expected  = header[4+7*r +: 7];
      wire [7:0] target    = (expected == 7'd0) ? 8'd1 : {1'b0, expected};

      assign round_hit[r]           = (increment == target);
      assign flags_counted[8*r +: 8] = ~round_select[r] ? count     :
                                       round_hit[r]      ? 8'd0      :
                                                           increment;
    end
  endgenerate

  // Current epoch of the group
  wire       epoch_bypass = b2_match_b3 & b3_load_epoch;
  wire       epoch_known  = epoch_bypass | b2_epoch_loaded;
  wire [1:0] epoch_now    = epoch_bypass    ? b3_epoch :
                            b2_epoch_loaded ? b2_epoch_read :
                                              header[62:61];

  wire epoch_match = (b2_epoch == epoch_now) | (b2_epoch == epoch_now + 2'd1);
  wire counted     = header[0] & (b2_round <= header[3:1]) & epoch_match;
  wire enabling    = b2_header_write & b2_new_enable & ~header[0];
  wire completion  = b2_notify & counted & |(round_hit & round_select);

  wire first_touch   = b2_has_header & ~epoch_known;
  wire load_epoch    = first_touch | enabling;
  wire load_header   = (b2_notify & counted) | b2_header_write | first_touch;
  wire [2:0]  last_source   = b2_header_write ? b2_new_header[2:0] : header[3:1];
  wire        class_source  = b2_header_write ? b2_new_header[3]   : header[60];

  wire [63:0] response_data = (b2_bitmap_table & ~b2_write)                         ? bitmap_rdata :
                              ((b2_header_table | b2_state_table) & ~b2_write)      ? header       :
                                                                                      64'd0;

  // ----------------------------------------------------------------------------
  // Stage B3 register
  // ----------------------------------------------------------------------------

  reg        b3_completion;
  reg [2:0]  b3_round;
  reg        b3_load_header;
  reg [2:0]  b3_last;
  reg        b3_class;
  reg        b3_restart;
  reg        b3_update;
  reg        b3_counted;
  reg        b3_dropped;
  reg        b3_descriptor;
  reg        b3_descriptor_drop;
  reg [3:0]  b3_tag;
  reg        b3_response;
  reg        b3_state_read;
  reg [63:0] b3_data;

  always @(posedge clk) begin
    if (reset) begin
      b3_flags_write <= 1'b0;
      b3_completion  <= 1'b0;
      b3_load_header <= 1'b0;
      b3_load_epoch  <= 1'b0;
      b3_restart     <= 1'b0;
      b3_update      <= 1'b0;
      b3_counted     <= 1'b0;
      b3_dropped     <= 1'b0;
      b3_descriptor  <= 1'b0;
      b3_response    <= 1'b0;
    end else begin
      b3_flags_write <= (b2_notify & counted) | (enabling & ~clear_busy);
      b3_completion  <= completion;
      b3_load_header <= load_header;
      b3_load_epoch  <= load_epoch;
      b3_restart     <= enabling;
      b3_update      <= load_header | load_epoch;
      b3_counted     <= b2_notify & counted;
      b3_dropped     <= (b2_notify & ~counted) | (b2_descriptor & ~header[0]);
      b3_descriptor  <= b2_descriptor;
      b3_response    <= b2_valid & b2_table;
    end
  end

  always @(posedge clk) begin
    if (b2_valid) begin
      b3_group           <= b2_group;
      b3_state_group     <= b2_group;
      b3_flags_word      <= b2_header_write ? 64'd0 : flags_counted;
      b3_round           <= b2_round;
      b3_last            <= last_source;
      b3_class           <= class_source;
      b3_epoch           <= b2_header_write ? b2_new_header[5:4] : header[62:61];
      b3_descriptor_drop <= ~header[0];
      b3_tag             <= b2_tag;
      b3_state_read      <= b2_state_table & ~b2_write;
      b3_data            <= response_data;
    end
  end

  always @(posedge clk) begin
    b4_flags_word <= b3_flags_word;
  end

  // ----------------------------------------------------------------------------
  // Stage B3: scheduler update and descriptor result
  // ----------------------------------------------------------------------------

  assign update_valid       = b3_update;
  assign update_group       = b3_group;
  assign update_completion  = b3_completion;
  assign update_round       = b3_round;
  assign update_load_header = b3_load_header;
  assign update_last        = b3_last;
  assign update_class       = b3_class;
  assign update_load_epoch  = b3_load_epoch;
  assign update_epoch       = b3_epoch;
  assign update_restart     = b3_restart;

  assign result_valid = b3_descriptor;
  assign result_tag   = b3_tag;
  assign result_drop  = b3_descriptor_drop;
  assign result_class = b3_class;

  // ----------------------------------------------------------------------------
  // Status register
  // ----------------------------------------------------------------------------

  // The state reads take a copy of the B3 group register of their own, to
  // keep them clear of the load of the update decode.
  assign state_group = b3_state_group;

  wire [1:0]  state_epoch_now = state_loaded ? state_epoch : b3_data[62:61];
  wire        state_idle      = ~state_busy & ~state_ready & ~state_multicast;
  wire [63:0] state_word      = {40'd0, state_completions, state_idle, state_epoch_now, b3_data[0], state_busy, state_round};

  reg        status_valid_q;
  reg [67:0] status_data_q;

  always @(posedge clk) begin
    if (reset) begin
      status_valid_q <= 1'b0;
      status_data_q  <= 68'd0;
    end else begin
      status_valid_q       <= b3_response;
      status_data_q[63:0]  <= ~b3_response  ? 64'd0      :
                              b3_state_read ? state_word :
                                              b3_data;
      status_data_q[64]    <= b3_counted;
      status_data_q[65]    <= b3_dropped;
      status_data_q[66]    <= overflow;
      status_data_q[67]    <= release_done;
    end
  end

  assign status_valid = status_valid_q;
  assign status_data  = status_data_q;

endmodule
