// ============================================================================
// cre_reg_block.v : core registers, counters and ingress opening
// ============================================================================

`include "cre_defines.vh"

module cre_reg_block #(
    parameter COPY_LANES = `CRE_COPY_LANES
) (
    input             clk,
    input             reset,

    input             reg_access,
    input             reg_write,
    input      [11:0] reg_address,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output reg        reg_mapped,
    output            table_command,
    output            sent_count,

    input      [3:0]  notify_event,
    input      [3:0]  drop_event,
    input      [3:0]  overflow_event,
    input      [3:0]  opcode_event,
    input             credit_error,

    input      [3:0]  traffic_ready,
    output reg        link_open,

    output     [9:0]  table_group,
    output     [3:0]  table_number,
    output     [63:0] table_data,
    input             table_read_valid,
    input      [63:0] table_read_data,

    output reg [4:0]  config_credit_init,
    output reg        config_credit_load,
    output reg        interrupt_level
);

`ifdef CRE_FINAL_DROP
    localparam [7:0] REVISION = 8'd2;
`else
    localparam [7:0] REVISION = 8'd1;
`endif

    localparam [7:0] LANE_COUNT = COPY_LANES;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [4:0] index   = reg_address[6:2];
    wire       aligned = (reg_address[1:0] == 2'b00) & (reg_address[11:7] == 5'd0);

    localparam [4:0] R_ID          = 5'd0;
    localparam [4:0] R_STATUS      = 5'd1;
    localparam [4:0] R_INT_STATUS  = 5'd2;
    localparam [4:0] R_INT_ENABLE  = 5'd3;
    localparam [4:0] R_CREDIT_INIT = 5'd4;
    localparam [4:0] R_TABLE_ADDR  = 5'd8;
    localparam [4:0] R_TABLE_LO    = 5'd9;
    localparam [4:0] R_TABLE_HI    = 5'd10;
    localparam [4:0] R_TABLE_CMD   = 5'd11;

    wire write_strobe = reg_access & reg_write;

    wire write_int_status  = write_strobe & (index == R_INT_STATUS);
    wire write_int_enable  = write_strobe & (index == R_INT_ENABLE);
    wire write_credit_init = write_strobe & (index == R_CREDIT_INIT);
    wire write_table_addr  = write_strobe & (index == R_TABLE_ADDR);
    wire write_table_lo    = write_strobe & (index == R_TABLE_LO);
    wire write_table_hi    = write_strobe & (index == R_TABLE_HI);

    assign table_command = (index == R_TABLE_CMD);
    assign sent_count    = index[4] & index[3];

    // ------------------------------------------------------------------------
    // Interrupt status and enable
    // ------------------------------------------------------------------------

    reg  [3:0] int_status;
    reg  [3:0] int_enable;
    reg        credit_error_q;
    wire [3:0] int_events = {credit_error_q, |opcode_event, |overflow_event, |drop_event};
    wire [3:0] int_clear  = write_int_status ? reg_wdata[3:0] : 4'd0;

    // an event in the clearing cycle sets its bit again
    always @(posedge clk) begin
        if (reset) begin
            credit_error_q  <= 1'b0;
            int_status      <= 4'd0;
            int_enable      <= 4'd0;
            interrupt_level <= 1'b0;
        end else begin
            credit_error_q  <= credit_error;
            int_status      <= (int_status & ~int_clear) | int_events;
            interrupt_level <= |(int_status & int_enable);
            if (write_int_enable) begin
                int_enable <= reg_wdata[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credit initial value
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            config_credit_init <= 5'd8;
            config_credit_load <= 1'b0;
        end else begin
            config_credit_load <= write_credit_init;
            if (write_credit_init) begin
                config_credit_init <= reg_wdata[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table address and data
    // ------------------------------------------------------------------------

    reg [9:0]  group_q;
    reg [3:0]  table_q;
    reg [31:0] data_low;
    reg [31:0] data_high;

    always @(posedge clk) begin
        if (reset) begin
            group_q   <= 10'd0;
            table_q   <= 4'd0;
            data_low  <= 32'd0;
            data_high <= 32'd0;
        end else begin
            if (write_table_addr) begin
                group_q <= reg_wdata[9:0];
                table_q <= reg_wdata[19:16];
            end
            if (table_read_valid) begin
                data_low  <= table_read_data[31:0];
                data_high <= table_read_data[63:32];
            end else begin
                if (write_table_lo) begin
                    data_low <= reg_wdata;
                end
                if (write_table_hi) begin
                    data_high <= reg_wdata;
                end
            end
        end
    end

    assign table_group  = group_q;
    assign table_number = table_q;
    assign table_data   = {data_high, data_low};

    // ------------------------------------------------------------------------
    // Bank event counters
    // ------------------------------------------------------------------------

    // Each counter is split into halves with their own incrementers, so the
    // event flag selects between ready sums instead of feeding a 32-bit carry.
    reg [127:0] notify_count;
    reg [127:0] drop_count;

    integer b;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (reset) begin
                notify_count[32*b +: 32] <= 32'd0;
                drop_count[32*b +: 32]   <= 32'd0;
            end else begin
                if (notify_event[b]) begin
                    notify_count[32*b +: 16] <= notify_count[32*b +: 16] + 16'd1;
                    if (&notify_count[32*b +: 16]) begin
                        notify_count[32*b+16 +: 16] <= notify_count[32*b+16 +: 16] + 16'd1;
                    end
                end
                if (drop_event[b]) begin
                    drop_count[32*b +: 16] <= drop_count[32*b +: 16] + 16'd1;
                    if (&drop_count[32*b +: 16]) begin
                        drop_count[32*b+16 +: 16] <= drop_count[32*b+16 +: 16] + 16'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress opening after the flags clear
    // ------------------------------------------------------------------------

    // The banks clear their arrival counts for 128 cycles after the common
    // reset, with their traffic ready low. The links open once the count has
    // passed and every bank shows its traffic ready, so neither a bank that
    // raises its ready early nor one that clears longer can open them too soon.
    reg [7:0] clear_count;

    always @(posedge clk) begin
        if (reset) begin
            clear_count <= 8'd0;
            link_open   <= 1'b0;
        end else begin
            if (!clear_count[7]) begin
                clear_count <= clear_count + 8'd1;
            end
            if (clear_count[7] && (&traffic_ready)) begin
                link_open <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(*) begin
        reg_mapped = aligned;
        reg_rdata  = 32'd0;
        case (index)
            R_ID:          reg_rdata = {16'h4352, LANE_COUNT, REVISION};
            R_STATUS:      reg_rdata = {31'd0, link_open};
            R_INT_STATUS:  reg_rdata = {28'd0, int_status};
            R_INT_ENABLE:  reg_rdata = {28'd0, int_enable};
            R_CREDIT_INIT: reg_rdata = {27'd0, config_credit_init};
            R_TABLE_ADDR:  reg_rdata = {12'd0, table_q, 6'd0, group_q};
            R_TABLE_LO:    reg_rdata = data_low;
            R_TABLE_HI:    reg_rdata = data_high;
            R_TABLE_CMD:   reg_rdata = 32'd0;
            5'd16, 5'd17, 5'd18, 5'd19: reg_rdata = notify_count[32*index[1:0] +: 32];
            5'd20, 5'd21, 5'd22, 5'd23: reg_rdata = drop_count[32*index[1:0] +: 32];
            5'd24, 5'd25, 5'd26, 5'd27,
            5'd28, 5'd29, 5'd30, 5'd31: reg_rdata = 32'd0;
            default:       reg_mapped = 1'b0;
        endcase
    end

endmodule
