// ============================================================================
// cre_replication.v : copy lanes, port queues and egress links
// ============================================================================

`include "cre_defines.vh"

module cre_replication #(
  parameter COPY_LANES = `CRE_COPY_LANES,
  parameter PORT_BITS  = (COPY_LANES == 8) ? 3 : (COPY_LANES == 4) ? 4 : 5
) (
  input  wire                                   clk,
  input  wire                                   rst_n,

  input  wire [COPY_LANES-1:0]                  bank0_lane_valid,
  input  wire [COPY_LANES*PORT_BITS-1:0]        bank0_lane_port,
  input  wire [COPY_LANES*64-1:0]               bank0_lane_copy,
  output wire [2*COPY_LANES-1:0]                bank0_lane_accept,

  input  wire [COPY_LANES-1:0]                  bank1_lane_valid,
  input  wire [COPY_LANES*PORT_BITS-1:0]        bank1_lane_port,
  input  wire [COPY_LANES*64-1:0]               bank1_lane_copy,
  output wire [2*COPY_LANES-1:0]                bank1_lane_accept,

  input  wire [COPY_LANES-1:0]                  bank2_lane_valid,
  input  wire [COPY_LANES*PORT_BITS-1:0]        bank2_lane_port,
  input  wire [COPY_LANES*64-1:0]               bank2_lane_copy,
  output wire [2*COPY_LANES-1:0]                bank2_lane_accept,

  input  wire [COPY_LANES-1:0]                  bank3_lane_valid,
  input  wire [COPY_LANES*PORT_BITS-1:0]        bank3_lane_port,
  input  wire [COPY_LANES*64-1:0]               bank3_lane_copy,
  output wire [2*COPY_LANES-1:0]                bank3_lane_accept,

  output wire                                   egress0_valid,
  output wire [79:0]                            egress0_data,
  input  wire                                   egress0_credit_valid,
  input  wire [2:0]                             egress0_credit_port,
  input  wire                                   egress0_credit_class,

  output wire                                   egress1_valid,
  output wire [79:0]                            egress1_data,
  input  wire                                   egress1_credit_valid,
  input  wire [2:0]                             egress1_credit_port,
  input  wire                                   egress1_credit_class,

  output wire                                   egress2_valid,
  output wire [79:0]                            egress2_data,
  input  wire                                   egress2_credit_valid,
  input  wire [2:0]                             egress2_credit_port,
  input  wire                                   egress2_credit_class,

  output wire                                   egress3_valid,
  output wire [79:0]                            egress3_data,
  input  wire                                   egress3_credit_valid,
  input  wire [2:0]                             egress3_credit_port,
  input  wire                                   egress3_credit_class,

  output wire                                   egress4_valid,
  output wire [79:0]                            egress4_data,
  input  wire                                   egress4_credit_valid,
  input  wire [2:0]                             egress4_credit_port,
  input  wire                                   egress4_credit_class,

  output wire                                   egress5_valid,
  output wire [79:0]                            egress5_data,
  input  wire                                   egress5_credit_valid,
  input  wire [2:0]                             egress5_credit_port,
  input  wire                                   egress5_credit_class,

  output wire                                   egress6_valid,
  output wire [79:0]                            egress6_data,
  input  wire                                   egress6_credit_valid,
  input  wire [2:0]                             egress6_credit_port,
  input  wire                                   egress6_credit_class,

  output wire                                   egress7_valid,
  output wire [79:0]                            egress7_data,
  input  wire                                   egress7_credit_valid,
  input  wire [2:0]                             egress7_credit_port,
  input  wire                                   egress7_credit_class,

  input  wire [4:0]                             config_credit_init,
  input  wire                                   config_credit_load,
  input  wire [2:0]                             config_stat_select,
  output wire [31:0]                            status_stat_data,
  output wire                                   status_credit_error,

  input  wire                                   scan_en,
  input  wire                                   test_mode,
  input  wire [`CRE_REPL_CHAINS-1:0]            scan_in,
  output wire [`CRE_REPL_CHAINS-1:0]            scan_out
);

`ifdef CRE_FINAL_DROP
  localparam CLASSES = 2;
`else
  localparam CLASSES = 1;
`endif

  localparam LANES = COPY_LANES;
  localparam LINKS = 8 / LANES;

  genvar j;
  genvar b;
  genvar k;

  // ----------------------------------------------------------------------------
  // Reset and configuration registers
  // ----------------------------------------------------------------------------

  reg       reset_n_q;
  reg [4:0] credit_init;
  reg       credit_load;

  wire reset = ~reset_n_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The init value is sampled during reset too, since the counters load it
  // for as long as reset lasts.
  always @(posedge clk) begin
    credit_init <= config_credit_init;
  end

  always @(posedge clk) begin
    if (reset) begin
      credit_load <= 1'b0;
    end else begin
      credit_load <= config_credit_load;
    end
  end

  // ----------------------------------------------------------------------------
  // Bank lanes
  // ----------------------------------------------------------------------------

  // Bank b, lane j at index b * LANES + j
  wire [4*LANES-1:0]           bank_valid = {bank3_lane_valid, bank2_lane_valid, bank1_lane_valid, bank0_lane_valid};
  wire [4*LANES*PORT_BITS-1:0] bank_port  = {bank3_lane_port, bank2_lane_port, bank1_lane_port, bank0_lane_port};
  wire [4*LANES*64-1:0]        bank_copy  = {bank3_lane_copy, bank2_lane_copy, bank1_lane_copy, bank0_lane_copy};
  wire [4*2*LANES-1:0]         bank_accept;

  assign bank0_lane_accept = bank_accept[0*2*LANES +: 2*LANES];
  assign bank1_lane_accept = bank_accept[1*2*LANES +: 2*LANES];
  assign bank2_lane_accept = bank_accept[2*2*LANES +: 2*LANES];
  assign bank3_lane_accept = bank_accept[3*2*LANES +: 2*LANES];

  // ----------------------------------------------------------------------------
  // Lane buffers and arbiters
  // ----------------------------------------------------------------------------

  wire [LANES*LINKS-1:0] lane_wen;
  wire [LANES*7-1:0]     lane_waddr;
  wire [LANES*64-1:0]    lane_wdata;
  wire [LANES*LINKS-1:0] lane_free_valid;
  wire [LANES*LINKS*3-1:0] lane_free_port;
  wire [LANES*LINKS-1:0] lane_free_class;
`ifdef CRE_FINAL_DROP
  wire [LANES*LINKS*64-1:0] lane_queue_read;
  wire [LANES*LINKS*64-1:0] lane_queue_written;
`endif

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane
      wire [4*CLASSES-1:0]           head_valid;
      wire [4*CLASSES*PORT_BITS-1:0] head_port;
`ifdef CRE_FINAL_DROP
      wire [4*62-1:0]                read_data;
`else
      wire [4*CLASSES*64-1:0]        head_copy;
`endif
      wire [4*CLASSES-1:0]           pop;
      wire [7:0]                     accept;

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        cre_repl_lane_buffer #(
          .PORT_BITS (PORT_BITS),
          .CLASSES   (CLASSES),
          .BANK      (b)
        ) u_buffer (
          .clk        (clk),
          .reset      (reset),
          .scan_en    (scan_en),
          .lane_valid (bank_valid[b*LANES + j]),
          .lane_port  (bank_port[(b*LANES + j)*PORT_BITS +: PORT_BITS]),
          .lane_copy  (bank_copy[(b*LANES + j)*64 +: 64]),
          .pop        (pop[b*CLASSES +: CLASSES]),
          .head_valid (head_valid[b*CLASSES +: CLASSES]),
          .head_port  (head_port[b*CLASSES*PORT_BITS +: CLASSES*PORT_BITS]),
`ifdef CRE_FINAL_DROP
          .read_data  (read_data[b*62 +: 62])
`else
          .head_copy  (head_copy[b*CLASSES*64 +: CLASSES*64])
`endif
        );

        assign bank_accept[b*2*LANES + 2*j +: 2] = accept[2*b +: 2];
      end

      cre_repl_lane_arbiter #(
        .LANES     (LANES),
        .PORT_BITS (PORT_BITS),
        .CLASSES   (CLASSES)
      ) u_arbiter (
        .clk         (clk),
        .reset       (reset),
        .head_valid  (head_valid),
        .head_port   (head_port),
`ifdef CRE_FINAL_DROP
        .read_data   (read_data),
`else
        .head_copy   (head_copy),
`endif
        .pop         (pop),
        .free_valid  (lane_free_valid[j*LINKS +: LINKS]),
        .free_port   (lane_free_port[j*LINKS*3 +: LINKS*3]),
        .free_class  (lane_free_class[j*LINKS +: LINKS]),
`ifdef CRE_FINAL_DROP
        .queue_read    (lane_queue_read[j*LINKS*64 +: LINKS*64]),
        .queue_written (lane_queue_written[j*LINKS*64 +: LINKS*64]),
`endif
        .queue_wen   (lane_wen[j*LINKS +: LINKS]),
        .queue_waddr (lane_waddr[j*7 +: 7]),
        .queue_wdata (lane_wdata[j*64 +: 64]),
        .accept      (accept)
      );
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Port queues
  // ----------------------------------------------------------------------------

  // Link k is written by lane k mod LANES as its link k / LANES
  wire [7:0]      queue_wen;
  wire [8*7-1:0]  queue_waddr;
  wire [8*64-1:0] queue_wdata;
  wire [7:0]      queue_ren;
  wire [8*7-1:0]  queue_raddr;
  wire [8*64-1:0] queue_rdata;

  wire [7:0]      link_free_valid;
  wire [8*3-1:0]  link_free_port;
  wire [7:0]      link_free_class;
`ifdef CRE_FINAL_DROP
  wire [8*64-1:0] link_queue_read;
  wire [8*64-1:0] link_queue_written;
`endif

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_queue_wiring
      assign queue_wen[k]                                = lane_wen[(k % LANES)*LINKS + k / LANES];
      assign queue_waddr[k*7 +: 7]                       = lane_waddr[(k % LANES)*7 +: 7];
      assign queue_wdata[k*64 +: 64]                     = lane_wdata[(k % LANES)*64 +: 64];
      assign lane_free_valid[(k % LANES)*LINKS + k / LANES]        = link_free_valid[k];
      assign lane_free_port[((k % LANES)*LINKS + k / LANES)*3 +: 3] = link_free_port[k*3 +: 3];
      assign lane_free_class[(k % LANES)*LINKS + k / LANES]        = link_free_class[k];
`ifdef CRE_FINAL_DROP
      assign lane_queue_read[((k % LANES)*LINKS + k / LANES)*64 +: 64] = link_queue_read[k*64 +: 64];
      assign link_queue_written[k*64 +: 64]                           = lane_queue_written[((k % LANES)*LINKS + k / LANES)*64 +: 64];
`endif
    end
  endgenerate

  cre_sram_128x64_2p u_queue0 (
    .clk   (clk),
    .wen   (queue_wen[0]),
    .waddr (queue_waddr[0*7 +: 7]),
    .wdata (queue_wdata[0*64 +: 64]),
    .ren   (queue_ren[0]),
    .raddr (queue_raddr[0*7 +: 7]),
    .rdata (queue_rdata[0*64 +: 64])
  );

  cre_sram_128x64_2p u_queue1 (
    .clk   (clk),
    .wen   (queue_wen[1]),
    .waddr (queue_waddr[1*7 +: 7]),
    .wdata (queue_wdata[1*64 +: 64]),
    .ren   (queue_ren[1]),
    .raddr (queue_raddr[1*7 +: 7]),
    .rdata (queue_rdata[1*64 +: 64])
  );

  cre_sram_128x64_2p u_queue2 (
    .clk   (clk),
    .wen   (queue_wen[2]),
    .waddr (queue_waddr[2*7 +: 7]),
    .wdata (queue_wdata[2*64 +: 64]),
    .ren   (queue_ren[2]),
    .raddr (queue_raddr[2*7 +: 7]),
    .rdata (queue_rdata[2*64 +: 64])
  );

  cre_sram_128x64_2p u_queue3 (
    .clk   (clk),
    .wen   (queue_wen[3]),
    .waddr (queue_waddr[3*7 +: 7]),
    .wdata (queue_wdata[3*64 +: 64]),
    .ren   (queue_ren[3]),
    .raddr (queue_raddr[3*7 +: 7]),
    .rdata (queue_rdata[3*64 +: 64])
  );

  cre_sram_128x64_2p u_queue4 (
    .clk   (clk),
    .wen   (queue_wen[4]),
    .waddr (queue_waddr[4*7 +: 7]),
    .wdata (queue_wdata[4*64 +: 64]),
    .ren   (queue_ren[4]),
    .raddr (queue_raddr[4*7 +: 7]),
    .rdata (queue_rdata[4*64 +: 64])
  );

  cre_sram_128x64_2p u_queue5 (
    .clk   (clk),
    .wen   (queue_wen[5]),
    .waddr (queue_waddr[5*7 +: 7]),
    .wdata (queue_wdata[5*64 +: 64]),
    .ren   (queue_ren[5]),
    .raddr (queue_raddr[5*7 +: 7]),
    .rdata (queue_rdata[5*64 +: 64])
  );

  cre_sram_128x64_2p u_queue6 (
    .clk   (clk),
    .wen   (queue_wen[6]),
    .waddr (queue_waddr[6*7 +: 7]),
    .wdata (queue_wdata[6*64 +: 64]),
    .ren   (queue_ren[6]),
    .raddr (queue_raddr[6*7 +: 7]),
    .rdata (queue_rdata[6*64 +: 64])
  );

  cre_sram_128x64_2p u_queue7 (
    .clk   (clk),
    .wen   (queue_wen[7]),
    .waddr (queue_waddr[7*7 +: 7]),
    .wdata (queue_wdata[7*64 +: 64]),
    .ren   (queue_ren[7]),
    .raddr (queue_raddr[7*7 +: 7]),
    .rdata (queue_rdata[7*64 +: 64])
  );

  // ----------------------------------------------------------------------------
  // Egress links
  // ----------------------------------------------------------------------------

  wire [7:0]      credit_valid = {egress7_credit_valid, egress6_credit_valid, egress5_credit_valid, egress4_credit_valid, egress3_credit_valid, egress2_credit_valid, egress1_credit_valid, egress0_credit_valid};
  wire [8*3-1:0]  credit_port  = {egress7_credit_port, egress6_credit_port, egress5_credit_port, egress4_credit_port, egress3_credit_port, egress2_credit_port, egress1_credit_port, egress0_credit_port};
  wire [7:0]      credit_class = {egress7_credit_class, egress6_credit_class, egress5_credit_class, egress4_credit_class, egress3_credit_class, egress2_credit_class, egress1_credit_class, egress0_credit_class};
  wire [7:0]      credit_dropped;
  wire [7:0]      link_egress_valid;
  wire [8*80-1:0] link_egress_data;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_link
      wire [8*CLASSES-1:0] credit_ready;
      wire [8*CLASSES-1:0] send;

      cre_repl_egress_drain #(
        .CLASSES (CLASSES)
      ) u_drain (
        .clk          (clk),
        .reset        (reset),
        .queue_wen    (queue_wen[k]),
        .queue_waddr  (queue_waddr[k*7 +: 7]),
        .credit_ready (credit_ready),
        .send         (send),
        .queue_ren    (queue_ren[k]),
        .queue_raddr  (queue_raddr[k*7 +: 7]),
        .queue_rdata  (queue_rdata[k*64 +: 64]),
`ifdef CRE_FINAL_DROP
        .queue_written (link_queue_written[k*64 +: 64]),
        .queue_read    (link_queue_read[k*64 +: 64]),
`endif
        .free_valid   (link_free_valid[k]),
        .free_port    (link_free_port[k*3 +: 3]),
        .free_class   (link_free_class[k]),
        .egress_valid (link_egress_valid[k]),
        .egress_data  (link_egress_data[k*80 +: 80])
      );

      cre_repl_credit_counters #(
        .CLASSES (CLASSES)
      ) u_credits (
        .clk            (clk),
        .reset          (reset),
        .credit_init    (credit_init),
        .credit_load    (credit_load),
        .credit_valid   (credit_valid[k]),
        .credit_port    (credit_port[k*3 +: 3]),
        .credit_class   (credit_class[k]),
        .send           (send),
        .credit_ready   (credit_ready),
        .credit_dropped (credit_dropped[k])
      );
    end
  endgenerate

  assign egress0_valid = link_egress_valid[0];
  assign egress0_data  = link_egress_data[0*80 +: 80];

  assign egress1_valid = link_egress_valid[1];
  assign egress1_data  = link_egress_data[1*80 +: 80];

  assign egress2_valid = link_egress_valid[2];
  assign egress2_data  = link_egress_data[2*80 +: 80];

  assign egress3_valid = link_egress_valid[3];
  assign egress3_data  = link_egress_data[3*80 +: 80];

  assign egress4_valid = link_egress_valid[4];
  assign egress4_data  = link_egress_data[4*80 +: 80];

  assign egress5_valid = link_egress_valid[5];
  assign egress5_data  = link_egress_data[5*80 +: 80];

  assign egress6_valid = link_egress_valid[6];
  assign egress6_data  = link_egress_data[6*80 +: 80];

  assign egress7_valid = link_egress_valid[7];
  assign egress7_data  = link_egress_data[7*80 +: 80];

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------

  reg credit_error;

  always @(posedge clk) begin
    if (reset) begin
      credit_error <= 1'b0;
    end else begin
      credit_error <= |credit_dropped;
    end
  end

  assign status_credit_error = credit_error;

  // sent counts, read two cycles after their select
  cre_repl_statistics u_statistics (
    .clk        (clk),
    .reset      (reset),
    .sent       (link_egress_valid),
    .select     (config_stat_select),
    .count_data (status_stat_data)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // Chains are stitched in layout
  assign scan_out = {`CRE_REPL_CHAINS{1'b0}};

  wire unused_test = &{1'b0, scan_in, test_mode};

endmodule
