// ============================================================================
// cre_reset_xcheck.sv : reset runs from unknown and random start states
// ============================================================================

`timescale 1ns/1ps
`include "cre_defines.vh"

module cre_reset_xcheck;

  localparam int  SCAN         = `CRE_SCAN_CHAINS;
  localparam int  LANES        = `CRE_COPY_LANES;
  localparam real CLK_NS       = 0.8;
  localparam real PCLK_NS      = 10.0;
  localparam real RESET_NS     = 40.0;
  localparam real WINDOW_NS    = 400.0;
  localparam int  ACCESS_WAITS = 64;
  localparam int  CLEAR_CYCLES = 128;
  localparam int  CORE_SEEN    = 4;
  localparam int  APB_HELD     = 2;
  localparam int  RESETS       = 16;
  localparam int  SETTLE_LIMIT = 2000;

  localparam bit [11:0] A_ID         = 12'h000;
  localparam bit [11:0] A_STATUS     = 12'h004;
  localparam bit [11:0] A_INT_ENABLE = 12'h00C;
  localparam bit [11:0] A_TABLE_ADDR = 12'h020;
  localparam bit [11:0] A_DATA_LO    = 12'h024;
  localparam bit [11:0] A_DATA_HI    = 12'h028;
  localparam bit [11:0] A_TABLE_CMD  = 12'h02C;

`ifdef CRE_FINAL_DROP
  localparam bit [31:0] ID_VALUE = {16'h4352, 8'(LANES), 8'd2};
`else
  localparam bit [31:0] ID_VALUE = {16'h4352, 8'(LANES), 8'd1};
`endif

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
  logic            pwrite;
  logic [11:0]     paddr;
  logic [31:0]     pwdata;
  logic [3:0]      in_valid;
  logic [95:0]     in_data [4];
  logic [7:0]      cr_valid;
  logic [2:0]      cr_port [8];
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
    .ingress0_valid       (in_valid[0]),
    .ingress0_ready       (in_ready[0]),
    .ingress0_data        (in_data[0]),
    .ingress1_valid       (in_valid[1]),
    .ingress1_ready       (in_ready[1]),
    .ingress1_data        (in_data[1]),
    .ingress2_valid       (in_valid[2]),
    .ingress2_ready       (in_ready[2]),
    .ingress2_data        (in_data[2]),
    .ingress3_valid       (in_valid[3]),
    .ingress3_ready       (in_ready[3]),
    .ingress3_data        (in_data[3]),
    .egress0_valid        (eg_valid[0]),
    .egress0_data         (eg_data[0]),
    .egress0_credit_valid (cr_valid[0]),
    .egress0_credit_port  (cr_port[0]),
    .egress0_credit_class (1'b0),
    .egress1_valid        (eg_valid[1]),
    .egress1_data         (eg_data[1]),
    .egress1_credit_valid (cr_valid[1]),
    .egress1_credit_port  (cr_port[1]),
    .egress1_credit_class (1'b0),
    .egress2_valid        (eg_valid[2]),
    .egress2_data         (eg_data[2]),
    .egress2_credit_valid (cr_valid[2]),
    .egress2_credit_port  (cr_port[2]),
    .egress2_credit_class (1'b0),
    .egress3_valid        (eg_valid[3]),
    .egress3_data         (eg_data[3]),
    .egress3_credit_valid (cr_valid[3]),
    .egress3_credit_port  (cr_port[3]),
    .egress3_credit_class (1'b0),
    .egress4_valid        (eg_valid[4]),
    .egress4_data         (eg_data[4]),
    .egress4_credit_valid (cr_valid[4]),
    .egress4_credit_port  (cr_port[4]),
    .egress4_credit_class (1'b0),
    .egress5_valid        (eg_valid[5]),
    .egress5_data         (eg_data[5]),
    .egress5_credit_valid (cr_valid[5]),
    .egress5_credit_port  (cr_port[5]),
    .egress5_credit_class (1'b0),
    .egress6_valid        (eg_valid[6]),
    .egress6_data         (eg_data[6]),
    .egress6_credit_valid (cr_valid[6]),
    .egress6_credit_port  (cr_port[6]),
    .egress6_credit_class (1'b0),
    .egress7_valid        (eg_valid[7]),
    .egress7_data         (eg_data[7]),
    .egress7_credit_valid (cr_valid[7]),
    .egress7_credit_port  (cr_port[7]),
    .egress7_credit_class (1'b0),
    .pclk                 (pclk),
    .presetn              (presetn),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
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
  // Findings
  // --------------------------------------------------------------------------
  int errors;
  bit reported [string];
  bit verbose = $test$plusargs("verbose");

  // TABLE_DATA_LO holds one of data_allowed: the core reset sets it to 0, a
  // write cut by a reset may or may not have landed, and a read narrows it.
  bit [31:0] data_allowed [$];

  function automatic void finding(string key, string text);
    errors++;
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      $display("xcheck: %0.3f ns %s", $realtime, text);
    end
  endfunction

  function automatic void unknown(string name, logic value);
    finding(name, $sformatf("%s is %b after reset", name, value));
  endfunction

  function automatic void wrong(string name, logic value, string when);
    finding($sformatf("%s %b %s", name, value, when), $sformatf("%s is %b %s, expected 0", name, value, when));
  endfunction

  // --------------------------------------------------------------------------
  // Reset drivers and their history
  // --------------------------------------------------------------------------
  // Edge counts since each release feed the port checks and the access rules.
  bit      core_done;
  bit      apb_done;
  int      core_falls;
  int      core_rises;
  int      apb_falls;
  int      clk_since_core;
  int      pclk_since_core;
  int      pclk_since_apb;
  int      pclk_in_apb_reset;
  bit      fall_since_sample;
  realtime core_release_ns;
  realtime last_release_ns;

  task automatic core_assert();
    rst_n = 1'b0;
    core_falls++;
    fall_since_sample = 1'b1;
    data_allowed = '{32'd0};
    fork
      begin
        #0.001;
        for (int i = 0; i < 4; i++)
          if (in_ready[i] !== 1'b0)
            wrong($sformatf("ingress%0d_ready", i), in_ready[i], "just after rst_n falls");
        for (int i = 0; i < 8; i++)
          if (eg_valid[i] !== 1'b0)
            wrong($sformatf("egress%0d_valid", i), eg_valid[i], "just after rst_n falls");
      end
    join_none
  endtask

  task automatic core_release();
    rst_n           = 1'b1;
    core_rises++;
    core_done       = 1'b1;
    clk_since_core  = 0;
    pclk_since_core = 0;
    core_release_ns = $realtime;
    last_release_ns = $realtime;
  endtask

  task automatic apb_assert();
    presetn = 1'b0;
    apb_falls++;
    pclk_in_apb_reset = 0;
    fork
      begin
        #0.001;
        if (pready !== 1'b0)
          wrong("pready", pready, "just after presetn falls");
      end
    join_none
  endtask

  task automatic apb_release();
    presetn         = 1'b1;
    apb_done        = 1'b1;
    pclk_since_apb  = 0;
    last_release_ns = $realtime;
  endtask

  always @(posedge clk)
    if (clk_since_core < 1000000)
      clk_since_core++;

  always @(posedge pclk) begin
    if (pclk_since_core < 1000000)
      pclk_since_core++;
    if (pclk_since_apb < 1000000)
      pclk_since_apb++;
    if (presetn === 1'b0)
      pclk_in_apb_reset++;
  end

  // One pulse of each reset, the APB one starting offset_ns after the core
  // one (negative: before it). Both are held for the minimum length.
  task automatic reset_pair(input bit core, input bit apb, input real offset_ns);
    real core_at;
    real apb_at;
    core_at = (offset_ns < 0.0) ? -offset_ns : 0.0;
    apb_at  = (offset_ns < 0.0) ? 0.0 : offset_ns;
    fork
      if (core) begin
        #(core_at);
        core_assert();
        #(RESET_NS);
        core_release();
      end
      if (apb) begin
        #(apb_at);
        apb_assert();
        #(RESET_NS);
        apb_release();
      end
    join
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
  int       core_samples;
  int       apb_samples;
  int       partition_samples;
  bit [3:0] ready_seen;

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

    // no transfer while rst_n is low or the flags are being cleared
    if (rst_n === 1'b0 || (core_done && clk_since_core < CLEAR_CYCLES)) begin
      for (int i = 0; i < 4; i++)
        if (in_ready[i] !== 1'b0)
          wrong(core_name(i), in_ready[i], "while the core is in reset or clearing");
      for (int i = 0; i < 8; i++)
        if (eg_valid[i] !== 1'b0)
          wrong(core_name(i + 4), eg_valid[i], "while the core is in reset or clearing");
    end
    if (presetn === 1'b0 && pready !== 1'b0)
      wrong("pready", pready, "while presetn is low");
  end

  // The APB side leaves reset on the second pclk edge after presetn rises.
  always @(negedge pclk) begin
    if (presetn === 1'b0 || (apb_done && pclk_since_apb <= APB_HELD))
      if (pready !== 1'b0)
        wrong("pready", pready, "while the APB side is in reset");
    if ((presetn === 1'b0 && pclk_in_apb_reset >= 1) || (apb_done && pclk_since_apb <= APB_HELD))
      if (interrupt !== 1'b0)
        wrong("interrupt", interrupt, "while the APB side is in reset");
  end

  // --------------------------------------------------------------------------
  // APB master and register expectations
  // --------------------------------------------------------------------------
  localparam int DONE      = 0;
  localparam int ABANDONED = 1;

  bit        bus_busy;
  int        accesses;
  int        error_accesses;
  int        abandoned_accesses;
  int        window_errors;

  function automatic bit allowed(bit [31:0] value);
    foreach (data_allowed[i])
      if (data_allowed[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string allowed_text();
    string text = "";
    foreach (data_allowed[i])
      text = {text, (i == 0) ? "" : " or ", $sformatf("%h", data_allowed[i])};
    return (text == "") ? "nothing" : text;
  endfunction

  // Signals are driven and pready is sampled at the falling edge of pclk,
  // half a cycle from the register updates. The set-up phase starts at the
  // first falling edge after the call. An access whose access phase starts
  // at the CORE_SEEN-th pclk edge after rst_n rises, or later, with rst_n
  // high throughout, must complete normally; one set up and completed while
  // rst_n is low must end with an error. Any other may end either way.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input string what, output int outcome, output bit [31:0] rdata);
    int  waits;
    int  falls_before;
    int  rises_before;
    int  apb_falls_before;
    int  edges_seen;
    bit  low_at_start;
    bit  must_normal;
    bit  must_error;
    bit  error;
    bit [31:0] allowed_at_start [$];
    bit [31:0] after_reset [$];

    bus_busy = 1'b1;
    outcome  = ABANDONED;
    rdata    = 32'd0;
    @(negedge pclk);
    falls_before     = core_falls;
    rises_before     = core_rises;
    apb_falls_before = apb_falls;
    low_at_start     = (rst_n !== 1'b1);
    allowed_at_start = data_allowed;
    if (presetn === 1'b1) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = address;
      pwdata  = wdata;
      @(negedge pclk);
      penable = 1'b1;
      @(negedge pclk);
      edges_seen = pclk_since_core;
      waits      = 0;
      while (pready !== 1'b1 && apb_falls == apb_falls_before && waits < ACCESS_WAITS) begin
        @(negedge pclk);
        waits++;
      end
      if (apb_falls == apb_falls_before && pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        @(negedge pclk);
        if (apb_falls == apb_falls_before)
          outcome = DONE;
      end else if (apb_falls == apb_falls_before) begin
        finding($sformatf("hang %0d", accesses),
                $sformatf("%s not completed after %0d pclk cycles (pready %b)", what, waits, pready));
      end
      psel    = 1'b0;
      penable = 1'b0;
    end
    accesses++;
    bus_busy = 1'b0;
    if (verbose)
      $display("xcheck: %0.3f ns %s: outcome %0d pslverr %b prdata %h edges %0d low %b falls %0d rises %0d",
               $realtime, what, outcome, error, rdata, edges_seen, low_at_start,
               core_falls - falls_before, core_rises - rises_before);

    if (outcome == ABANDONED) begin
      abandoned_accesses++;
      if (write && address == A_DATA_LO)
        data_allowed.push_back(wdata);
      return;
    end

    must_normal = !low_at_start && core_done && core_falls == falls_before && edges_seen >= CORE_SEEN;
    must_error  = low_at_start && core_rises == rises_before && rst_n === 1'b0;

    if ($isunknown(error) || $isunknown(rdata)) begin
      finding({what, " unknown"}, $sformatf("%s ended with pslverr %b, prdata %h", what, error, rdata));
      return;
    end
    if (error) begin
      error_accesses++;
      if (!must_error)
        window_errors++;
      if (rdata !== 32'd0)
        finding({what, " error data"}, $sformatf("%s ended with an error and prdata %h, expected 0", what, rdata));
      if (must_normal)
        finding({what, " error"}, $sformatf("%s ended with an error although its access phase began %0d pclk edges after rst_n rose",
                                            what, edges_seen));
      return;
    end
    if (must_error)
      finding({what, " no error"}, $sformatf("%s set up and completed during the core reset, but without an error", what));

    if (write) begin
      if (address == A_DATA_LO) begin
        if (must_normal)
          data_allowed = '{wdata};
        else
          data_allowed.push_back(wdata);
      end
    end else if (address == A_ID) begin
      if (rdata !== ID_VALUE)
        finding({what, " value"}, $sformatf("%s reads %h, expected %h", what, rdata, ID_VALUE));
    end else if (address == A_DATA_LO) begin
      if (core_falls != falls_before) begin
        // read before or after the reset took effect
        after_reset  = data_allowed;
        data_allowed = {data_allowed, allowed_at_start};
        if (!allowed(rdata))
          finding({what, " value"}, $sformatf("%s reads %h, expected %s", what, rdata, allowed_text()));
        data_allowed = after_reset;
      end else begin
        if (!allowed(rdata))
          finding({what, " value"}, $sformatf("%s reads %h, expected %s", what, rdata, allowed_text()));
        data_allowed = '{rdata};
      end
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata, input string what);
    int        outcome;
    bit [31:0] rdata;
    apb_access(1'b1, address, wdata, what, outcome, rdata);
  endtask

  task automatic apb_read(input bit [11:0] address, input string what);
    int        outcome;
    bit [31:0] rdata;
    apb_access(1'b0, address, 32'd0, what, outcome, rdata);
  endtask

  // Random accesses until stopped. None is started when it could still be
  // in progress at quiet_ns, so the bus is free when a reset ends.
  bit      background_on;
  realtime quiet_ns;

  task automatic background_accesses();
    while (background_on) begin
      if (presetn !== 1'b1 || $realtime + 8.0 * PCLK_NS >= quiet_ns) begin
        @(negedge pclk);
        continue;
      end
      case ($urandom_range(3))
        0:       apb_read(A_ID, "background read of ID");
        1:       apb_read(A_DATA_LO, "background read of TABLE_DATA_LO");
        2:       apb_write(A_DATA_LO, $urandom, "background write of TABLE_DATA_LO");
        default: apb_read(A_STATUS, "background read of STATUS");
      endcase
    end
  endtask

  // The access in the first pclk cycle after a release, then a write and a
  // read that must both complete normally.
  task automatic after_release(input bit first_is_write, input string kind);
    bit [31:0] value;
    if (bus_busy) begin
      finding({kind, " busy"}, $sformatf("APB access still in progress when the %s reset ends", kind));
      wait (!bus_busy);
    end
    if (first_is_write)
      apb_write(A_DATA_LO, $urandom, $sformatf("first write after the %s reset", kind));
    else
      apb_read(A_DATA_LO, $sformatf("first read after the %s reset", kind));
    repeat (CORE_SEEN) @(negedge pclk);
    value = $urandom;
    apb_write(A_DATA_LO, value, $sformatf("write after the %s reset", kind));
    apb_read(A_DATA_LO, $sformatf("read after the %s reset", kind));
    apb_read(A_ID, $sformatf("read of ID after the %s reset", kind));
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  // One group per bank with one round and an expected count of one, and a
  // bitmap of random ports in slot 0. Descriptors and notifications go to
  // these groups only; a notification of a stale epoch is dropped.
  localparam int GROUP_BASE = 16;

  bit       traffic_on;
  bit [3:0] offered;
  int       ingress_words;
  int       egress_words;
  int       ingress_marked;
  int       egress_marked;

  function automatic bit [95:0] traffic_word();
    int group;
    group = GROUP_BASE + $urandom_range(3);
    if ($urandom_range(3) == 0)
      return {2'b00, 33'd0, 3'd0, 2'($urandom), 10'(group), 46'd0};
    return {2'b01, 33'd0, 3'd0, 2'd0, 10'(group), 14'($urandom), 32'($urandom)};
  endfunction

  // A word offered at a falling edge is taken at the next rising edge
  // unless rst_n falls in between, which forces the ready low at once.
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (in_valid[k] && offered[k] && !fall_since_sample) begin
        ingress_words++;
        in_valid[k] = 1'b0;
      end
      if (!in_valid[k] && traffic_on && $urandom_range(3) != 0) begin
        in_valid[k] = 1'b1;
        in_data[k]  = traffic_word();
      end
      offered[k] = in_valid[k] && in_ready[k] === 1'b1;
    end
    fall_since_sample = 1'b0;

    for (int k = 0; k < 8; k++) begin
      cr_valid[k] = 1'b0;
      if (eg_valid[k] === 1'b1) begin
        egress_words++;
        if ($isunknown(eg_data[k][78:76])) begin
          finding($sformatf("egress%0d port", k),
                  $sformatf("egress%0d_data port is %b in a valid word", k, eg_data[k][78:76]));
        end else begin
          cr_valid[k] = 1'b1;
          cr_port[k]  = eg_data[k][78:76];
        end
      end
    end
  end

  task automatic table_write(input int group, input int table_number, input bit [63:0] word);
    apb_write(A_TABLE_ADDR, {12'd0, 4'(table_number), 6'd0, 10'(group)}, "write of TABLE_ADDR");
    apb_write(A_DATA_LO, word[31:0], "write of TABLE_DATA_LO");
    apb_write(A_DATA_HI, word[63:32], "write of TABLE_DATA_HI");
    apb_write(A_TABLE_CMD, 32'd1, "table write command");
  endtask

  task automatic set_up_groups();
    bit [63:0] bitmap;
    for (int b = 0; b < 4; b++) begin
      bitmap = {$urandom, $urandom} & {$urandom, $urandom};
      table_write(GROUP_BASE + b, 0, bitmap);
      table_write(GROUP_BASE + b, 8, 64'h0000_0000_0000_0011);
    end
    apb_write(A_INT_ENABLE, 32'hF, "write of INT_ENABLE");
  endtask

  // Both resets from the start state, then wait for the ingress links.
  task automatic power_up();
    int waited;
    #5.137;
    reset_pair(1'b1, 1'b1, 0.0);
    waited = 0;
    while (in_ready !== 4'hF && waited < SETTLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 4'hF)
      finding("power-up", $sformatf("ingress links not open %0d cycles after power-up (ready %b)",
                                    SETTLE_LIMIT, in_ready));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // traffic: each reset alone, both together and both overlapping, at random
  // points under traffic and background accesses.
  task automatic run_traffic();
    int  kind;
    real offset_ns;
    bit  core;
    bit  apb;
    string name;

    power_up();
    set_up_groups();
    traffic_on    = 1'b1;
    background_on = 1'b1;
    quiet_ns      = 1.0e9;
    fork
      background_accesses();
    join_none

    for (int i = 0; i < RESETS; i++) begin
      kind = i % 4;
      repeat (200 + $urandom_range(300)) @(negedge clk);
      #(0.013 + 0.01 * $urandom_range(70));
      core      = (kind != 1);
      apb       = (kind != 0);
      offset_ns = (kind == 3) ? (($urandom_range(1) ? 1.0 : -1.0) * (1.0 + 0.37 * $urandom_range(100))) : 0.0;
      name      = (kind == 0) ? "core" : (kind == 1) ? "APB" : (kind == 2) ? "joint" : "overlapping";
      if (ingress_words == ingress_marked || egress_words == egress_marked)
        finding($sformatf("idle %0d", i), $sformatf("no traffic before reset %0d (%0d ingress, %0d egress words)",
                                                    i, ingress_words - ingress_marked, egress_words - egress_marked));
      quiet_ns = $realtime + 5.0 * PCLK_NS + RESET_NS + ((offset_ns < 0.0) ? -offset_ns : offset_ns);
      #(5.0 * PCLK_NS);
      reset_pair(core, apb, offset_ns);
      after_release(i[2], name);
      quiet_ns       = 1.0e9;
      ingress_marked = ingress_words;
      egress_marked  = egress_words;
      $display("xcheck: %0.3f ns %s reset %0d done, %0d ingress and %0d egress words so far",
               $realtime, name, i, ingress_words, egress_words);
    end
    background_on = 1'b0;
    wait (!bus_busy);
    repeat (CLEAR_CYCLES + 200) @(negedge clk);
  endtask

  // sweep: the asserting edge of each reset, and the releasing edge of the
  // core reset, moved over every clk cycle of one APB transfer, a read of ID
  // and a write of TABLE_DATA_LO, followed by an access in the first cycle
  // after the release.
  task automatic run_sweep();
    realtime start_ns;
    realtime edge_ns;
    int      span;
    string   modes [4] = '{"core", "APB", "joint", "core release"};
    bit [31:0] value;
    int      outcome;
    bit [31:0] rdata;

    power_up();
    apb_write(A_DATA_LO, 32'h5A5A_0F0F, "initial write of TABLE_DATA_LO");
    start_ns = $realtime;
    apb_read(A_ID, "timing read of ID");
    span = int'(($realtime - start_ns) / CLK_NS) + 2;
    $display("xcheck: one read spans %0d clk cycles with its set-up", span);

    for (int mode = 0; mode < 4; mode++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = -3; step <= span; step++) begin
          @(negedge pclk);
          start_ns = $realtime + 5.0 * PCLK_NS;
          edge_ns  = start_ns + step * CLK_NS + 0.05 + 0.1 * ((3 * (step + 3)) % 8);
          if (mode == 3)
            edge_ns -= RESET_NS;
          value = $urandom;
          fork
            begin
              repeat (4) @(negedge pclk);
              if (write)
                apb_access(1'b1, A_DATA_LO, value, $sformatf("swept write, %s step %0d", modes[mode], step),
                           outcome, rdata);
              else
                apb_access(1'b0, A_ID, 32'd0, $sformatf("swept read of ID, %s step %0d", modes[mode], step),
                           outcome, rdata);
            end
            begin
              #(edge_ns - $realtime);
              reset_pair(mode != 1, mode == 1 || mode == 2, 0.0);
            end
          join
          if ($realtime - last_release_ns < 0.001)
            after_release(1'(step & 1), modes[mode]);
          else
            after_release(1'(step & 1), {modes[mode], " (late)"});
          repeat (2) @(negedge pclk);
        end
      end
    end
    repeat (CLEAR_CYCLES + 200) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Power-up sequences
  // --------------------------------------------------------------------------
  // Start times in ns, negative for a reset that is never asserted. Every
  // edge lies between clock edges of both clocks.
  string   sequence_name;
  realtime core_start;
  realtime apb_start;
  realtime core_end;
  realtime apb_end;
  realtime last_end;

  function automatic bit pick_sequence();
    case (sequence_name)
      "apb":            begin core_start = -1.0;  apb_start = 5.0;  end
      "together":       begin core_start = 5.0;   apb_start = 5.0;  end
      "core_first":     begin core_start = 5.0;   apb_start = 25.0; end
      "apb_first":      begin core_start = 60.2;  apb_start = 5.0;  end
      "core_after_apb": begin core_start = 100.2; apb_start = 5.0;  end
      default:          return 1'b0;
    endcase
    core_end = (core_start < 0.0) ? -1.0 : core_start + RESET_NS;
    apb_end  = (apb_start  < 0.0) ? -1.0 : apb_start  + RESET_NS;
    last_end = (core_end > apb_end) ? core_end : apb_end;
    return 1'b1;
  endfunction

  task automatic pulse_core();
    if (core_start >= 0.0) begin
      #(core_start) core_assert();
      #(RESET_NS)   core_release();
    end
  endtask

  task automatic pulse_apb();
    if (apb_start >= 0.0) begin
      #(apb_start) apb_assert();
      #(RESET_NS)  apb_release();
    end
  endtask

  task automatic run_power_up();
    fork
      pulse_core();
      pulse_apb();
    join_none

    #(last_end);
    $display("xcheck: sequence %s, rst_n %s, presetn %s", sequence_name,
             (core_start < 0.0) ? "held high" : $sformatf("low %0.1f to %0.1f ns", core_start, core_end),
             (apb_start  < 0.0) ? "held high" : $sformatf("low %0.1f to %0.1f ns", apb_start, apb_end));

    // Reads start ten pclk cycles after the last release, so the pclk side
    // already sees the core running.
    if (core_start >= 0.0 && apb_start >= 0.0) begin
      #(10.0 * PCLK_NS);
      apb_read(A_ID, "read of ID");
      apb_read(A_STATUS, "read of STATUS");
    end

    #(last_end + WINDOW_NS - $realtime);
  endtask

  initial begin
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = 12'd0;
    pwdata     = 32'd0;
    in_valid   = 4'd0;
    cr_valid   = 8'd0;
    offered    = 4'd0;
    for (int k = 0; k < 4; k++)
      in_data[k] = 96'd0;
    for (int k = 0; k < 8; k++)
      cr_port[k] = 3'd0;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    errors     = 0;
    ready_seen = 4'b0;

    if (!$value$plusargs("sequence=%s", sequence_name))
      sequence_name = "together";
    if (sequence_name == "traffic") begin
      run_traffic();
    end else if (sequence_name == "sweep") begin
      run_sweep();
    end else if (pick_sequence()) begin
      run_power_up();
    end else begin
      $display("xcheck: unknown sequence %s", sequence_name);
      $display("XCHECK FAIL");
      $error("unknown sequence");
      $finish;
    end

    if (core_done && ready_seen !== 4'b1111) begin
      errors++;
      $display("xcheck: ingress links never opened (ready seen %b)", ready_seen);
    end
    $display("xcheck: samples: core %0d, partitions %0d, apb %0d", core_samples,
             partition_samples, apb_samples);
    $display("xcheck: accesses %0d, with an error %0d (%0d outside the core reset), abandoned %0d",
             accesses, error_accesses, window_errors, abandoned_accesses);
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
