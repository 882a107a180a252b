// ============================================================================
// cre_top.v : Miltenberg-CRE barrier and multicast replication engine
// ============================================================================

`include "cre_defines.vh"

module cre_top (
    input                         clk,
    input                         rst_n,
    input                         ingress0_valid,
    output                        ingress0_ready,
    input  [95:0]                 ingress0_data,
    input                         ingress1_valid,
    output                        ingress1_ready,
    input  [95:0]                 ingress1_data,
    input                         ingress2_valid,
    output                        ingress2_ready,
    input  [95:0]                 ingress2_data,
    input                         ingress3_valid,
    output                        ingress3_ready,
    input  [95:0]                 ingress3_data,
    output                        egress0_valid,
    output [79:0]                 egress0_data,
    input                         egress0_credit_valid,
    input  [2:0]                  egress0_credit_port,
    input                         egress0_credit_class,
    output                        egress1_valid,
    output [79:0]                 egress1_data,
    input                         egress1_credit_valid,
    input  [2:0]                  egress1_credit_port,
    input                         egress1_credit_class,
    output                        egress2_valid,
    output [79:0]                 egress2_data,
    input                         egress2_credit_valid,
    input  [2:0]                  egress2_credit_port,
    input                         egress2_credit_class,
    output                        egress3_valid,
    output [79:0]                 egress3_data,
    input                         egress3_credit_valid,
    input  [2:0]                  egress3_credit_port,
    input                         egress3_credit_class,
    output                        egress4_valid,
    output [79:0]                 egress4_data,
    input                         egress4_credit_valid,
    input  [2:0]                  egress4_credit_port,
    input                         egress4_credit_class,
    output                        egress5_valid,
    output [79:0]                 egress5_data,
    input                         egress5_credit_valid,
    input  [2:0]                  egress5_credit_port,
    input                         egress5_credit_class,
    output                        egress6_valid,
    output [79:0]                 egress6_data,
    input                         egress6_credit_valid,
    input  [2:0]                  egress6_credit_port,
    input                         egress6_credit_class,
    output                        egress7_valid,
    output [79:0]                 egress7_data,
    input                         egress7_credit_valid,
    input  [2:0]                  egress7_credit_port,
    input                         egress7_credit_class,
    input                         pclk,
    input                         presetn,
    input                         psel,
    input                         penable,
    input                         pwrite,
    input  [11:0]                 paddr,
    input  [31:0]                 pwdata,
    output [31:0]                 prdata,
    output                        pready,
    output                        pslverr,
    output                        interrupt,
    input                         scan_en,
    input                         test_mode,
    input  [`CRE_SCAN_CHAINS-1:0] scan_in,
    output [`CRE_SCAN_CHAINS-1:0] scan_out
);

    localparam LANES       = `CRE_COPY_LANES;
    localparam PORT_BITS   = (LANES == 8) ? 3 : (LANES == 4) ? 4 : 5;
    localparam TOP_CHAINS  = `CRE_TOP_CHAINS;
    localparam BANK_CHAINS = `CRE_BANK_CHAINS;
    localparam REPL_CHAINS = `CRE_REPL_CHAINS;
    localparam REPL_FIRST  = TOP_CHAINS + 4 * BANK_CHAINS;

    genvar k;
    genvar b;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_sync_rst_n;
    wire apb_rst_n;
    wire bridge_apb_rst_n;

    cre_reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_sync_rst_n)
    );

    // The core reset is registered once more before it fans out. The clock
    // gates OR it into their enables, and the synchronizer's asynchronous
    // assertion (or its test bypass) must not reach a gate's latch. Every
    // register of the core domain is reset synchronously, so none of them
    // needed the asynchronous assertion.
    reg core_rst_n;

    always @(posedge clk) begin
        core_rst_n <= core_sync_rst_n;
    end

    cre_reset_sync u_apb_reset (
        .clk       (pclk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    cre_reset_sync u_bridge_reset (
        .clk       (clk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n     (bridge_apb_rst_n)
    );

    wire core_reset   = ~core_rst_n;
    wire apb_reset    = ~apb_rst_n;
    wire bridge_reset = ~(core_rst_n & bridge_apb_rst_n);

    // ------------------------------------------------------------------------
    // Ingress ports
    // ------------------------------------------------------------------------

    wire [3:0]    link_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
    wire [383:0]  link_data  = {ingress3_data, ingress2_data, ingress1_data, ingress0_data};
    wire [3:0]    link_ready;
    wire [15:0]   link_pop;
    wire [15:0]   link_head_valid;
    wire [1039:0] link_head_data;
    wire [3:0]    opcode_event;
    wire          link_open;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_link
            cre_ingress_port u_ingress (
                .clk           (clk),
                .reset         (core_reset),
                .scan_en       (scan_en),
                .link_open     (link_open),
                .ingress_valid (link_valid[k]),
                .ingress_data  (link_data[96*k +: 96]),
                .ready         (link_ready[k]),
                .pop           (link_pop[4*k +: 4]),
                .head_valid    (link_head_valid[4*k +: 4]),
                .head_data     (link_head_data[260*k +: 260]),
                .opcode_event  (opcode_event[k])
            );
        end
    endgenerate

    // The ready falls with rst_n itself, ahead of the synchronized reset.
    assign ingress0_ready = link_ready[0] & rst_n;
    assign ingress1_ready = link_ready[1] & rst_n;
    assign ingress2_ready = link_ready[2] & rst_n;
    assign ingress3_ready = link_ready[3] & rst_n;

    // ------------------------------------------------------------------------
    // Distributor
    // ------------------------------------------------------------------------

    wire [7:0]   bank_notify_valid;
    wire [7:0]   bank_notify_ready;
    wire [319:0] bank_notify_data;
    wire [3:0]   bank_status_valid;
    wire [271:0] bank_status_data;

    wire [3:0]   table_request;
    wire [79:0]  table_word;
    wire [3:0]   table_sent;
    wire [3:0]   traffic_ready;
    wire [3:0]   response_valid;
    wire [255:0] response_data;
    wire [15:0]  bank_events;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_feed
            wire [3:0]   head_valid;
            wire [259:0] head_data;
            wire [3:0]   pop;

            for (k = 0; k < 4; k = k + 1) begin : g_link
                assign head_valid[k]         = link_head_valid[4*k + b];
                assign head_data[65*k +: 65] = link_head_data[260*k + 65*b +: 65];
                assign link_pop[4*k + b]     = pop[k];
            end

            cre_bank_feed u_feed (
                .clk            (clk),
                .reset          (core_reset),
                .scan_en        (scan_en),
                .head_valid     (head_valid),
                .head_data      (head_data),
                .pop            (pop),
                .table_request  (table_request[b]),
                .table_word     (table_word),
                .table_sent     (table_sent[b]),
                .traffic_ready  (traffic_ready[b]),
                .notify_valid   (bank_notify_valid[2*b +: 2]),
                .notify_ready   (bank_notify_ready[2*b +: 2]),
                .notify_data    (bank_notify_data[80*b +: 80]),
                .status_valid   (bank_status_valid[b]),
                .status_data    (bank_status_data[68*b +: 68]),
                .response_valid (response_valid[b]),
                .response_data  (response_data[64*b +: 64]),
                .events         (bank_events[4*b +: 4])
            );
        end
    endgenerate

    wire [3:0] notify_event   = {bank_events[12], bank_events[8], bank_events[4], bank_events[0]};
    wire [3:0] drop_event     = {bank_events[13], bank_events[9], bank_events[5], bank_events[1]};
    wire [3:0] overflow_event = {bank_events[14], bank_events[10], bank_events[6], bank_events[2]};
    wire       unused_release = &{1'b0, bank_events[15], bank_events[11], bank_events[7], bank_events[3]};

    // ------------------------------------------------------------------------
    // Register bridge, APB side
    // ------------------------------------------------------------------------

    wire        core_running;
    wire        request_toggle;
    wire [11:0] address_hold;
    wire [31:0] wdata_hold;
    wire        write_hold;
    wire        ack_toggle;
    wire        ack_apb;
    wire [31:0] result_data;
    wire        result_error;
    wire        pready_q;

    // Not reset, so that the first access after an APB reset already knows
    // whether the core runs.
    cre_sync2 u_running_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (core_running)
    );

    cre_sync2 u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_toggle),
        .q     (ack_apb)
    );

    cre_apb_slave u_apb (
        .pclk           (pclk),
        .reset          (apb_reset),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready_q),
        .pslverr        (pslverr),
        .core_running   (core_running),
        .request_toggle (request_toggle),
        .address_hold   (address_hold),
        .wdata_hold     (wdata_hold),
        .write_hold     (write_hold),
        .ack_toggle     (ack_apb),
        .result_data    (result_data),
        .result_error   (result_error)
    );

    assign pready = pready_q & presetn;

    // ------------------------------------------------------------------------
    // Register bridge, core side
    // ------------------------------------------------------------------------

    wire        request_core;
    wire        reg_access;
    wire        reg_write;
    wire [11:0] reg_address;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_mapped;
    wire        table_command;
    wire        sent_count;
    wire        table_start;
    wire        table_write;
    wire        table_busy;
    wire        table_sent_bridge;
    wire        table_done;
    wire [2:0]  config_stat_select;
    wire [31:0] status_stat_data;

    // Reset by presetn alone, so that a request pending across a core reset
    // is still seen, and answered with an error, while the core side is held.
    cre_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (bridge_apb_rst_n),
        .d     (request_toggle),
        .q     (request_core)
    );

    cre_bridge_core u_bridge (
        .clk                (clk),
        .reset              (bridge_reset),
        .request_toggle     (request_core),
        .apb_address        (address_hold),
        .apb_wdata          (wdata_hold),
        .apb_write          (write_hold),
        .ack_toggle         (ack_toggle),
        .result_data        (result_data),
        .result_error       (result_error),
        .reg_access         (reg_access),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_mapped         (reg_mapped),
        .table_command      (table_command),
        .sent_count         (sent_count),
        .table_start        (table_start),
        .table_write        (table_write),
        .table_busy         (table_busy),
        .table_sent         (table_sent_bridge),
        .table_done         (table_done),
        .config_stat_select (config_stat_select),
        .status_stat_data   (status_stat_data)
    );

    // ------------------------------------------------------------------------
    // Registers and table access
    // ------------------------------------------------------------------------

    wire [9:0]  table_group;
    wire [3:0]  table_number;
    wire [63:0] table_data;
    wire        table_read_valid;
    wire [63:0] table_read_data;
    wire [4:0]  config_credit_init;
    wire        config_credit_load;
    wire        status_credit_error;
    wire        interrupt_level;

    cre_reg_block u_registers (
        .clk                (clk),
        .reset              (core_reset),
        .reg_access         (reg_access),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_mapped         (reg_mapped),
        .table_command      (table_command),
        .sent_count         (sent_count),
        .notify_event       (notify_event),
        .drop_event         (drop_event),
        .overflow_event     (overflow_event),
        .opcode_event       (opcode_event),
        .credit_error       (status_credit_error),
        .traffic_ready      (traffic_ready),
        .link_open          (link_open),
        .table_group        (table_group),
        .table_number       (table_number),
        .table_data         (table_data),
        .table_read_valid   (table_read_valid),
        .table_read_data    (table_read_data),
        .config_credit_init (config_credit_init),
        .config_credit_load (config_credit_load),
        .interrupt_level    (interrupt_level)
    );

    cre_table_unit u_table (
        .clk            (clk),
        .reset          (core_reset),
        .bridge_reset   (bridge_reset),
        .start          (table_start),
        .start_write    (table_write),
        .table_group    (table_group),
        .table_number   (table_number),
        .table_data     (table_data),
        .busy           (table_busy),
        .sent           (table_sent_bridge),
        .done           (table_done),
        .read_valid     (table_read_valid),
        .read_data      (table_read_data),
        .request        (table_request),
        .table_word     (table_word),
        .table_sent     (table_sent),
        .response_valid (response_valid),
        .response_data  (response_data)
    );

    cre_sync2 u_interrupt_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (interrupt_level),
        .q     (interrupt)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains are stitched in layout.
    assign scan_out[TOP_CHAINS-1:0] = {TOP_CHAINS{1'b0}};

    wire unused_scan = &{1'b0, scan_in[TOP_CHAINS-1:0]};

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [4*LANES-1:0]           lane_valid;
    wire [4*LANES*PORT_BITS-1:0] lane_port;
    wire [4*LANES*64-1:0]        lane_copy;
    wire [4*2*LANES-1:0]         lane_accept;

    cre_bank u_bank0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .notify_valid (bank_notify_valid[1:0]),
        .notify_ready (bank_notify_ready[1:0]),
        .notify_data  (bank_notify_data[79:0]),
        .status_valid (bank_status_valid[0]),
        .status_data  (bank_status_data[67:0]),
        .lane_valid   (lane_valid[0*LANES +: LANES]),
        .lane_port    (lane_port[0*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .lane_copy    (lane_copy[0*LANES*64 +: LANES*64]),
        .lane_accept  (lane_accept[0*2*LANES +: 2*LANES]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out     (scan_out[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS])
    );

    cre_bank u_bank1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .notify_valid (bank_notify_valid[3:2]),
        .notify_ready (bank_notify_ready[3:2]),
        .notify_data  (bank_notify_data[159:80]),
        .status_valid (bank_status_valid[1]),
        .status_data  (bank_status_data[135:68]),
        .lane_valid   (lane_valid[1*LANES +: LANES]),
        .lane_port    (lane_port[1*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .lane_copy    (lane_copy[1*LANES*64 +: LANES*64]),
        .lane_accept  (lane_accept[1*2*LANES +: 2*LANES]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out     (scan_out[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS])
    );

    cre_bank u_bank2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .notify_valid (bank_notify_valid[5:4]),
        .notify_ready (bank_notify_ready[5:4]),
        .notify_data  (bank_notify_data[239:160]),
        .status_valid (bank_status_valid[2]),
        .status_data  (bank_status_data[203:136]),
        .lane_valid   (lane_valid[2*LANES +: LANES]),
        .lane_port    (lane_port[2*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .lane_copy    (lane_copy[2*LANES*64 +: LANES*64]),
        .lane_accept  (lane_accept[2*2*LANES +: 2*LANES]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out     (scan_out[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS])
    );

    cre_bank u_bank3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .notify_valid (bank_notify_valid[7:6]),
        .notify_ready (bank_notify_ready[7:6]),
        .notify_data  (bank_notify_data[319:240]),
        .status_valid (bank_status_valid[3]),
        .status_data  (bank_status_data[271:204]),
        .lane_valid   (lane_valid[3*LANES +: LANES]),
        .lane_port    (lane_port[3*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .lane_copy    (lane_copy[3*LANES*64 +: LANES*64]),
        .lane_accept  (lane_accept[3*2*LANES +: 2*LANES]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out     (scan_out[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS])
    );

    // ------------------------------------------------------------------------
    // Replication
    // ------------------------------------------------------------------------

`ifdef CRE_FINAL_DROP
    wire [7:0] credit_class = {egress7_credit_class, egress6_credit_class, egress5_credit_class, egress4_credit_class,
                               egress3_credit_class, egress2_credit_class, egress1_credit_class, egress0_credit_class};
`else
    // one credit class in the base revision
    wire [7:0] credit_class = 8'd0;
    wire       unused_class = &{1'b0, egress7_credit_class, egress6_credit_class, egress5_credit_class, egress4_credit_class,
                                egress3_credit_class, egress2_credit_class, egress1_credit_class, egress0_credit_class};
`endif

    // Credit returns are registered at the ports. The replication's counters
    // lie across the die, and the top's tree clocks its own registers about
    // 120 ps after the replication's, which left no room for the route.
    reg [7:0]  credit_valid_q;
    reg [23:0] credit_port_q;
    reg [7:0]  credit_class_q;

    always @(posedge clk) begin
        if (core_reset) begin
            credit_valid_q <= 8'd0;
        end else begin
            credit_valid_q <= {egress7_credit_valid, egress6_credit_valid, egress5_credit_valid, egress4_credit_valid,
                               egress3_credit_valid, egress2_credit_valid, egress1_credit_valid, egress0_credit_valid};
        end
    end

    always @(posedge clk) begin
        credit_port_q  <= {egress7_credit_port, egress6_credit_port, egress5_credit_port, egress4_credit_port,
                           egress3_credit_port, egress2_credit_port, egress1_credit_port, egress0_credit_port};
        credit_class_q <= credit_class;
    end

    wire [7:0] egress_valid;

    cre_replication u_replication (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .bank0_lane_valid       (lane_valid[0*LANES +: LANES]),
        .bank0_lane_port        (lane_port[0*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .bank0_lane_copy        (lane_copy[0*LANES*64 +: LANES*64]),
        .bank0_lane_accept      (lane_accept[0*2*LANES +: 2*LANES]),
        .bank1_lane_valid       (lane_valid[1*LANES +: LANES]),
        .bank1_lane_port        (lane_port[1*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .bank1_lane_copy        (lane_copy[1*LANES*64 +: LANES*64]),
        .bank1_lane_accept      (lane_accept[1*2*LANES +: 2*LANES]),
        .bank2_lane_valid       (lane_valid[2*LANES +: LANES]),
        .bank2_lane_port        (lane_port[2*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .bank2_lane_copy        (lane_copy[2*LANES*64 +: LANES*64]),
        .bank2_lane_accept      (lane_accept[2*2*LANES +: 2*LANES]),
        .bank3_lane_valid       (lane_valid[3*LANES +: LANES]),
        .bank3_lane_port        (lane_port[3*LANES*PORT_BITS +: LANES*PORT_BITS]),
        .bank3_lane_copy        (lane_copy[3*LANES*64 +: LANES*64]),
        .bank3_lane_accept      (lane_accept[3*2*LANES +: 2*LANES]),
        .egress0_valid          (egress_valid[0]),
        .egress0_data           (egress0_data),
        .egress0_credit_valid   (credit_valid_q[0]),
        .egress0_credit_port    (credit_port_q[2:0]),
        .egress0_credit_class   (credit_class_q[0]),
        .egress1_valid          (egress_valid[1]),
        .egress1_data           (egress1_data),
        .egress1_credit_valid   (credit_valid_q[1]),
        .egress1_credit_port    (credit_port_q[5:3]),
        .egress1_credit_class   (credit_class_q[1]),
        .egress2_valid          (egress_valid[2]),
        .egress2_data           (egress2_data),
        .egress2_credit_valid   (credit_valid_q[2]),
        .egress2_credit_port    (credit_port_q[8:6]),
        .egress2_credit_class   (credit_class_q[2]),
        .egress3_valid          (egress_valid[3]),
        .egress3_data           (egress3_data),
        .egress3_credit_valid   (credit_valid_q[3]),
        .egress3_credit_port    (credit_port_q[11:9]),
        .egress3_credit_class   (credit_class_q[3]),
        .egress4_valid          (egress_valid[4]),
        .egress4_data           (egress4_data),
        .egress4_credit_valid   (credit_valid_q[4]),
        .egress4_credit_port    (credit_port_q[14:12]),
        .egress4_credit_class   (credit_class_q[4]),
        .egress5_valid          (egress_valid[5]),
        .egress5_data           (egress5_data),
        .egress5_credit_valid   (credit_valid_q[5]),
        .egress5_credit_port    (credit_port_q[17:15]),
        .egress5_credit_class   (credit_class_q[5]),
        .egress6_valid          (egress_valid[6]),
        .egress6_data           (egress6_data),
        .egress6_credit_valid   (credit_valid_q[6]),
        .egress6_credit_port    (credit_port_q[20:18]),
        .egress6_credit_class   (credit_class_q[6]),
        .egress7_valid          (egress_valid[7]),
        .egress7_data           (egress7_data),
        .egress7_credit_valid   (credit_valid_q[7]),
        .egress7_credit_port    (credit_port_q[23:21]),
        .egress7_credit_class   (credit_class_q[7]),
        .config_credit_init     (config_credit_init),
        .config_credit_load     (config_credit_load),
        .config_stat_select     (config_stat_select),
        .status_stat_data       (status_stat_data),
        .status_credit_error    (status_credit_error),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (scan_in[REPL_FIRST +: REPL_CHAINS]),
        .scan_out               (scan_out[REPL_FIRST +: REPL_CHAINS])
    );

    // Like the ingress ready, the egress valid falls with rst_n itself.
    assign egress0_valid = egress_valid[0] & rst_n;
    assign egress1_valid = egress_valid[1] & rst_n;
    assign egress2_valid = egress_valid[2] & rst_n;
    assign egress3_valid = egress_valid[3] & rst_n;
    assign egress4_valid = egress_valid[4] & rst_n;
    assign egress5_valid = egress_valid[5] & rst_n;
    assign egress6_valid = egress_valid[6] & rst_n;
    assign egress7_valid = egress_valid[7] & rst_n;

endmodule
