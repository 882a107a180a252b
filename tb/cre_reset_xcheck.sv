// ============================================================================
// cre_reset_xcheck.sv : unknown-value check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps
`include "cre_defines.vh"

module cre_reset_xcheck;

  localparam int  SCAN      = `CRE_SCAN_CHAINS;
  localparam int  LANES     = `CRE_COPY_LANES;
  localparam real CLK_NS    = 0.8;
  localparam real PCLK_NS   = 10.0;
  localparam real RESET_NS  = 40.0;
  localparam real WINDOW_NS = 400.0;
  localparam int  ACCESS_WAITS = 64;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // The pclk offset keeps every pclk edge clear of the clk falling edges at
  // which the outputs are sampled, so no sample races a register update.
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic            rst_n;
  logic            presetn;
  logic            psel;
  logic            penable;
  logic [11:0]     paddr;
  wire  [3:0]      in_ready;
  wire  [7:0]      eg_valid;
  wire  [79:0]     eg_data [8];
  wire  [31:0]     prdata;
  wire             pready;
  wire             pslverr;
  wire             interrupt;
  wire  [SCAN-1:0] scan_out;

  cre_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ingress0_valid       (1'b0),
    .ingress0_ready       (in_ready[0]),
    .ingress0_data        (96'd0),
    .ingress1_valid       (1'b0),
    .ingress1_ready       (in_ready[1]),
    .ingress1_data        (96'd0),
    .ingress2_valid       (1'b0),
    .ingress2_ready       (in_ready[2]),
    .ingress2_data        (96'd0),
    .ingress3_valid       (1'b0),
    .ingress3_ready       (in_ready[3]),
    .ingress3_data        (96'd0),
    .egress0_valid        (eg_valid[0]),
    .egress0_data         (eg_data[0]),
    .egress0_credit_valid (1'b0),
    .egress0_credit_port  (3'd0),
    .egress0_credit_class (1'b0),
    .egress1_valid        (eg_valid[1]),
    .egress1_data         (eg_data[1]),
    .egress1_credit_valid (1'b0),
    .egress1_credit_port  (3'd0),
    .egress1_credit_class (1'b0),
    .egress2_valid        (eg_valid[2]),
    .egress2_data         (eg_data[2]),
    .egress2_credit_valid (1'b0),
    .egress2_credit_port  (3'd0),
    .egress2_credit_class (1'b0),
    .egress3_valid        (eg_valid[3]),
    .egress3_data         (eg_data[3]),
    .egress3_credit_valid (1'b0),
    .egress3_credit_port  (3'd0),
    .egress3_credit_class (1'b0),
    .egress4_valid        (eg_valid[4]),
    .egress4_data         (eg_data[4]),
    .egress4_credit_valid (1'b0),
    .egress4_credit_port  (3'd0),
    .egress4_credit_class (1'b0),
    .egress5_valid        (eg_valid[5]),
    .egress5_data         (eg_data[5]),
    .egress5_credit_valid (1'b0),
    .egress5_credit_port  (3'd0),
    .egress5_credit_class (1'b0),
    .egress6_valid        (eg_valid[6]),
    .egress6_data         (eg_data[6]),
    .egress6_credit_valid (1'b0),
    .egress6_credit_port  (3'd0),
    .egress6_credit_class (1'b0),
    .egress7_valid        (eg_valid[7]),
    .egress7_data         (eg_data[7]),
    .egress7_credit_valid (1'b0),
    .egress7_credit_port  (3'd0),
    .egress7_credit_class (1'b0),
    .pclk                 (pclk),
    .presetn              (presetn),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (1'b0),
    .paddr                (paddr),
    .pwdata               (32'd0),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .interrupt            (interrupt),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              ({SCAN{1'b0}}),
    .scan_out             (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  // Start times in ns, negative for a reset that is never asserted. Every
  // edge lies between clock edges of both clocks.
  string   sequence_name;
  realtime core_start;
  realtime apb_start;
  realtime core_end;
  realtime apb_end;
  realtime last_end;
  bit      core_done;
  bit      apb_done;

  function automatic bit pick_sequence();
    if (!$value$plusargs("sequence=%s", sequence_name))
      sequence_name = "together";
    case (sequence_name)
      "core":       begin core_start = 5.0;  apb_start = -1.0; end
      "apb":        begin core_start = -1.0; apb_start = 5.0;  end
      "together":   begin core_start = 5.0;  apb_start = 5.0;  end
      "core_first": begin core_start = 5.0;  apb_start = 25.0; end
      "apb_first":  begin core_start = 60.2; apb_start = 5.0;  end
      default:      return 1'b0;
    endcase
    core_end = (core_start < 0.0) ? -1.0 : core_start + RESET_NS;
    apb_end  = (apb_start  < 0.0) ? -1.0 : apb_start  + RESET_NS;
    last_end = (core_end > apb_end) ? core_end : apb_end;
    return 1'b1;
  endfunction

  task automatic pulse_core();
    if (core_start >= 0.0) begin
      #(core_start) rst_n = 1'b0;
      #(RESET_NS)   rst_n = 1'b1;
      core_done = 1'b1;
    end
  endtask

  task automatic pulse_apb();
    if (apb_start >= 0.0) begin
      #(apb_start) presetn = 1'b0;
      #(RESET_NS)  presetn = 1'b1;
      apb_done = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output groups
  // --------------------------------------------------------------------------
  // Core group: checked once rst_n has been released. The interrupt is formed
  // in the core domain and only passes the pclk synchronizer.
  // APB group: checked once presetn has been released.
  // Partition group: control ports of the hardened blocks, core domain.
  localparam int CORE_BITS = 13;
  localparam int APB_BITS  = 2;

  wire [CORE_BITS-1:0] core_outputs = {interrupt, eg_valid, in_ready};
  wire [APB_BITS-1:0]  apb_outputs  = {pslverr, pready};

  function automatic string core_name(int bit_index);
    if (bit_index < 4)
      return $sformatf("ingress%0d_ready", bit_index);
    if (bit_index < 12)
      return $sformatf("egress%0d_valid", bit_index - 4);
    return "interrupt";
  endfunction

  function automatic string apb_name(int bit_index);
    return (bit_index == 0) ? "pready" : "pslverr";
  endfunction

  wire [1:0]         bank_notify_ready [4];
  wire               bank_status_valid [4];
  wire [LANES-1:0]   bank_lane_valid   [4];
  wire [2*LANES-1:0] repl_lane_accept  [4];

  assign bank_notify_ready[0] = dut.u_bank0.notify_ready;
  assign bank_notify_ready[1] = dut.u_bank1.notify_ready;
  assign bank_notify_ready[2] = dut.u_bank2.notify_ready;
  assign bank_notify_ready[3] = dut.u_bank3.notify_ready;
  assign bank_status_valid[0] = dut.u_bank0.status_valid;
  assign bank_status_valid[1] = dut.u_bank1.status_valid;
  assign bank_status_valid[2] = dut.u_bank2.status_valid;
  assign bank_status_valid[3] = dut.u_bank3.status_valid;
  assign bank_lane_valid[0]   = dut.u_bank0.lane_valid;
  assign bank_lane_valid[1]   = dut.u_bank1.lane_valid;
  assign bank_lane_valid[2]   = dut.u_bank2.lane_valid;
  assign bank_lane_valid[3]   = dut.u_bank3.lane_valid;
  assign repl_lane_accept[0]  = dut.u_replication.bank0_lane_accept;
  assign repl_lane_accept[1]  = dut.u_replication.bank1_lane_accept;
  assign repl_lane_accept[2]  = dut.u_replication.bank2_lane_accept;
  assign repl_lane_accept[3]  = dut.u_replication.bank3_lane_accept;
  wire repl_credit_error      = dut.u_replication.status_credit_error;

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  int       errors;
  int       core_samples;
  int       apb_samples;
  int       partition_samples;
  bit       reported [string];
  bit [3:0] ready_seen;

  function automatic void unknown(string name, logic value);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("xcheck: %0.3f ns %s is %b after reset", $realtime, name, value);
    end
  endfunction

  function automatic void wrong(string name, logic value, logic expected);
    errors++;
    if (!reported.exists({name, " forced"})) begin
      reported[{name, " forced"}] = 1'b1;
      $display("xcheck: %0.3f ns %s is %b while its reset is asserted, expected %b",
               $realtime, name, value, expected);
    end
  endfunction

  always @(negedge clk) begin
    if (core_done) begin
      core_samples++;
      for (int i = 0; i < CORE_BITS; i++)
        if ($isunknown(core_outputs[i]))
          unknown(core_name(i), core_outputs[i]);
      for (int i = 0; i < 4; i++)
        if (in_ready[i] === 1'b1)
          ready_seen[i] = 1'b1;

      partition_samples++;
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 2; i++)
          if ($isunknown(bank_notify_ready[b][i]))
            unknown($sformatf("u_bank%0d.notify_ready[%0d]", b, i), bank_notify_ready[b][i]);
        if ($isunknown(bank_status_valid[b]))
          unknown($sformatf("u_bank%0d.status_valid", b), bank_status_valid[b]);
        for (int i = 0; i < LANES; i++)
          if ($isunknown(bank_lane_valid[b][i]))
            unknown($sformatf("u_bank%0d.lane_valid[%0d]", b, i), bank_lane_valid[b][i]);
        for (int i = 0; i < 2 * LANES; i++)
          if ($isunknown(repl_lane_accept[b][i]))
            unknown($sformatf("u_replication.bank%0d_lane_accept[%0d]", b, i), repl_lane_accept[b][i]);
      end
      if ($isunknown(repl_credit_error))
        unknown("u_replication.status_credit_error", repl_credit_error);
    end

    if (apb_done) begin
      apb_samples++;
      for (int i = 0; i < APB_BITS; i++)
        if ($isunknown(apb_outputs[i]))
          unknown(apb_name(i), apb_outputs[i]);
    end

    // ports forced low by the asserted reset of their domain
    if (rst_n === 1'b0) begin
      for (int i = 0; i < 4; i++)
        if (in_ready[i] !== 1'b0)
          wrong(core_name(i), in_ready[i], 1'b0);
      for (int i = 0; i < 8; i++)
        if (eg_valid[i] !== 1'b0)
          wrong(core_name(i + 4), eg_valid[i], 1'b0);
    end
    if (presetn === 1'b0 && pready !== 1'b0)
      wrong("pready", pready, 1'b0);
  end

  // --------------------------------------------------------------------------
  // Register reads after both resets
  // --------------------------------------------------------------------------
  // Reads start ten pclk cycles after the last release, so the pclk side
  // already sees the core running. Signals are driven and pready is sampled
  // at the falling edge of pclk, half a cycle from the register updates.
  task automatic apb_read(input bit [11:0] address, input string what);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < ACCESS_WAITS) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) begin
      errors++;
      $display("xcheck: %0.3f ns read of %s not completed after %0d pclk cycles (pready %b)",
               $realtime, what, waits, pready);
    end else if (pslverr !== 1'b0 || $isunknown(prdata)) begin
      errors++;
      $display("xcheck: %0.3f ns read of %s ended with pslverr %b, prdata %h",
               $realtime, what, pslverr, prdata);
    end else begin
      $display("xcheck: %0.3f ns read of %s: %h after %0d waits", $realtime, what, prdata, waits);
      if (address == 12'h000 && prdata[31:16] !== 16'h4352) begin
        errors++;
        $display("xcheck: ID reads %h, expected 4352 in bits 31:16", prdata);
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 12'd0;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    core_done  = 1'b0;
    apb_done   = 1'b0;
    errors     = 0;
    ready_seen = 4'b0;
    if (!pick_sequence()) begin
      $display("xcheck: unknown sequence %s", sequence_name);
      $display("XCHECK FAIL");
      $error("unknown sequence");
      $finish;
    end

    fork
      pulse_core();
      pulse_apb();
    join_none

    #(last_end);
    $display("xcheck: sequence %s, rst_n %s, presetn %s", sequence_name,
             (core_start < 0.0) ? "held high" : $sformatf("low %0.1f to %0.1f ns", core_start, core_end),
             (apb_start  < 0.0) ? "held high" : $sformatf("low %0.1f to %0.1f ns", apb_start, apb_end));

    if (core_start >= 0.0 && apb_start >= 0.0) begin
      #(10.0 * PCLK_NS);
      apb_read(12'h000, "ID");
      apb_read(12'h004, "STATUS");
    end

    #(last_end + WINDOW_NS - $realtime);

    if (core_start >= 0.0 && ready_seen !== 4'b1111) begin
      errors++;
      $display("xcheck: ingress links never opened (ready seen %b) within %0.0f ns",
               ready_seen, WINDOW_NS);
    end
    $display("xcheck: samples: core %0d, partitions %0d, apb %0d", core_samples,
             partition_samples, apb_samples);
    if (core_samples + apb_samples == 0) begin
      errors++;
      $display("xcheck: no output was sampled");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d findings", errors);
      $display("XCHECK FAIL");
      $error("%s: %0d findings", sequence_name, errors);
    end
    $finish;
  end

endmodule
