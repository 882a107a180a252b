// ============================================================================
// cre_exception_checks.sv : assertions behind the reset timing exceptions
// ============================================================================

`timescale 1ns/1ps
`include "cre_defines.vh"

module cre_exception_checks;

  localparam int  SCAN        = `CRE_SCAN_CHAINS;
  localparam real CLK_NS      = 0.8;
  localparam real PCLK_NS     = 10.04;
  localparam real RESET_NS    = 40.0;

  // Bounds of the functional constraints, in ns
  localparam real SYNC_BOUND_NS   = 0.8;
  localparam real PORT_BOUND_NS   = 1.6;
  localparam real PREADY_BOUND_NS = 10.0;

  localparam int  CORE_RESETS = 24;
  localparam int  APB_RESETS  = 16;

  // A run with fewer resets that find the ports or pready high checks too
  // little of the forcing paths, so it fails.
  localparam int  MIN_EGRESS_ARMED  = 8;
  localparam int  MIN_INGRESS_ARMED = 8;
  localparam int  MIN_PREADY_ARMED  = 4;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.13;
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
  // Set at declaration, so that the first reset edge is the fall below
  logic            rst_n   = 1'b1;
  logic            presetn = 1'b1;
  logic [3:0]      in_valid;
  logic [95:0]     in_data [4];
  wire  [3:0]      in_ready;
  wire  [7:0]      eg_valid;
  wire  [79:0]     eg_data [8];
  logic [7:0]      credit_valid;
  logic [2:0]      credit_port [8];
  logic            psel;
  logic            penable;
  logic            pwrite;
  logic [11:0]     paddr;
  logic [31:0]     pwdata;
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
    .egress0_credit_valid (credit_valid[0]),
    .egress0_credit_port  (credit_port[0]),
    .egress0_credit_class (1'b0),
    .egress1_valid        (eg_valid[1]),
    .egress1_data         (eg_data[1]),
    .egress1_credit_valid (credit_valid[1]),
    .egress1_credit_port  (credit_port[1]),
    .egress1_credit_class (1'b0),
    .egress2_valid        (eg_valid[2]),
    .egress2_data         (eg_data[2]),
    .egress2_credit_valid (credit_valid[2]),
    .egress2_credit_port  (credit_port[2]),
    .egress2_credit_class (1'b0),
    .egress3_valid        (eg_valid[3]),
    .egress3_data         (eg_data[3]),
    .egress3_credit_valid (credit_valid[3]),
    .egress3_credit_port  (credit_port[3]),
    .egress3_credit_class (1'b0),
    .egress4_valid        (eg_valid[4]),
    .egress4_data         (eg_data[4]),
    .egress4_credit_valid (credit_valid[4]),
    .egress4_credit_port  (credit_port[4]),
    .egress4_credit_class (1'b0),
    .egress5_valid        (eg_valid[5]),
    .egress5_data         (eg_data[5]),
    .egress5_credit_valid (credit_valid[5]),
    .egress5_credit_port  (credit_port[5]),
    .egress5_credit_class (1'b0),
    .egress6_valid        (eg_valid[6]),
    .egress6_data         (eg_data[6]),
    .egress6_credit_valid (credit_valid[6]),
    .egress6_credit_port  (credit_port[6]),
    .egress6_credit_class (1'b0),
    .egress7_valid        (eg_valid[7]),
    .egress7_data         (eg_data[7]),
    .egress7_credit_valid (credit_valid[7]),
    .egress7_credit_port  (credit_port[7]),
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
  // Reset inputs behind the synchronizers
  // --------------------------------------------------------------------------
  // Each bit is 1 while that block is held in reset. The core group follows
  // rst_n through u_core_reset and the registered core_rst_n, the bridge
  // group follows presetn on clk, the APB group follows presetn on pclk.
  localparam int CORE_COUNT   = 16;
  localparam int BRIDGE_COUNT = 3;
  localparam int APB_COUNT    = 3;

  wire [CORE_COUNT-1:0] core_held = {
    ~dut.core_rst_n,
    ~dut.u_bank0.rst_n, ~dut.u_bank1.rst_n, ~dut.u_bank2.rst_n, ~dut.u_bank3.rst_n,
    ~dut.u_replication.rst_n,
    dut.g_link[0].u_ingress.reset, dut.g_link[1].u_ingress.reset,
    dut.g_link[2].u_ingress.reset, dut.g_link[3].u_ingress.reset,
    dut.g_feed[0].u_feed.reset, dut.g_feed[1].u_feed.reset,
    dut.g_feed[2].u_feed.reset, dut.g_feed[3].u_feed.reset,
    dut.u_registers.reset, dut.u_table.reset
  };

  wire [BRIDGE_COUNT-1:0] bridge_held = {
    ~dut.u_request_sync.rst_n, dut.u_bridge.reset, dut.u_table.bridge_reset
  };

  wire [APB_COUNT-1:0] apb_held = {
    dut.u_apb.reset, ~dut.u_ack_sync.rst_n, ~dut.u_interrupt_sync.rst_n
  };

  function automatic string core_name(int index);
    string names [CORE_COUNT] = '{
      "u_table.reset", "u_registers.reset",
      "g_feed[3].reset", "g_feed[2].reset", "g_feed[1].reset", "g_feed[0].reset",
      "g_link[3].reset", "g_link[2].reset", "g_link[1].reset", "g_link[0].reset",
      "u_replication.rst_n", "u_bank3.rst_n", "u_bank2.rst_n", "u_bank1.rst_n",
      "u_bank0.rst_n", "core_rst_n"};
    return names[index];
  endfunction

  function automatic string bridge_name(int index);
    string names [BRIDGE_COUNT] = '{"u_table.bridge_reset", "u_bridge.reset", "u_request_sync.rst_n"};
    return names[index];
  endfunction

  function automatic string apb_name(int index);
    string names [APB_COUNT] = '{"u_interrupt_sync.rst_n", "u_ack_sync.rst_n", "u_apb.reset"};
    return names[index];
  endfunction

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  int checked [string];
  int failed  [string];

  // ports found high as a reset fell, the power-up reset left out
  int egress_armed;
  int ingress_armed;
  int pready_armed;

  function automatic void check(string name, bit ok, string what);
    checked[name] = checked.exists(name) ? checked[name] + 1 : 1;
    if (!failed.exists(name))
      failed[name] = 0;
    if (!ok) begin
      failed[name] = failed[name] + 1;
      $error("exception check %s failed at %0.3f ns: %s", name, $realtime, what);
    end
  endfunction

  function automatic string held_list(bit [31:0] held, int count, int group);
    string text = "";
    for (int index = 0; index < count; index++) begin
      if (held[index] !== 1'b1) begin
        case (group)
          0: text = {text, " ", core_name(index)};
          1: text = {text, " ", bridge_name(index)};
          default: text = {text, " ", apb_name(index)};
        endcase
      end
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // reset_assertion: the 800 ps bound on rst_n and presetn
  // --------------------------------------------------------------------------
  // Every synchronizer of the reset must be asserted one core cycle after
  // the pin falls, and every block behind it must be held by the second edge
  // of its clock.
  int core_fall_count;
  int apb_fall_count;

  initial forever begin
    @(negedge rst_n);
    core_fall_count++;
    if (core_fall_count > 1) begin
      for (int link = 0; link < 4; link++)
        if (dut.link_ready[link] === 1'b1)
          ingress_armed++;
      for (int link = 0; link < 8; link++)
        if (dut.egress_valid[link] === 1'b1)
          egress_armed++;
    end
    fork
      begin
        #(SYNC_BOUND_NS);
        if (rst_n === 1'b0)
          check("reset_assertion", dut.core_sync_rst_n === 1'b0,
                "u_core_reset not asserted 800 ps after rst_n fell");
      end
      begin
        repeat (2) @(posedge clk);
        #(CLK_NS / 4.0);
        if (rst_n === 1'b0)
          check("reset_assertion", core_held === '1,
                {"not in reset two clk edges after rst_n fell:", held_list(core_held, CORE_COUNT, 0)});
      end
    join_none
  end

  initial forever begin
    @(negedge presetn);
    apb_fall_count++;
    if (apb_fall_count > 1 && dut.pready_q === 1'b1)
      pready_armed++;
    fork
      begin
        #(SYNC_BOUND_NS);
        if (presetn === 1'b0) begin
          check("reset_assertion", dut.apb_rst_n === 1'b0,
                "u_apb_reset not asserted 800 ps after presetn fell");
          check("reset_assertion", dut.bridge_apb_rst_n === 1'b0,
                "u_bridge_reset not asserted 800 ps after presetn fell");
        end
      end
      begin
        repeat (2) @(posedge clk);
        #(CLK_NS / 4.0);
        if (presetn === 1'b0)
          check("reset_assertion", bridge_held === '1,
                {"not in reset two clk edges after presetn fell:", held_list(bridge_held, BRIDGE_COUNT, 1)});
      end
      begin
        repeat (2) @(posedge pclk);
        #(PCLK_NS / 4.0);
        if (presetn === 1'b0)
          check("reset_assertion", apb_held === '1,
                {"not in reset two pclk edges after presetn fell:", held_list(apb_held, APB_COUNT, 2)});
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // reset_release: no hold check on rst_n and presetn
  // --------------------------------------------------------------------------
  // Only the first flop of a synchronizer may take the release at the first
  // clock edge after it. Just after that edge, every synchronizer output and
  // every block behind it must still be in reset, and the forced ports low.
  initial forever begin
    @(posedge rst_n);
    fork
      begin
        @(posedge clk);
        #(CLK_NS / 4.0);
        if (rst_n === 1'b1) begin
          check("reset_release", dut.core_sync_rst_n === 1'b0,
                "u_core_reset released at the first clk edge after rst_n rose");
          check("reset_release", core_held === '1,
                {"out of reset at the first clk edge after rst_n rose:", held_list(core_held, CORE_COUNT, 0)});
          check("reset_release", in_ready === 4'd0 && eg_valid === 8'd0,
                $sformatf("ingress ready %b, egress valid %b at the first clk edge after rst_n rose", in_ready, eg_valid));
        end
      end
    join_none
  end

  initial forever begin
    @(posedge presetn);
    fork
      begin
        @(posedge clk);
        #(CLK_NS / 4.0);
        if (presetn === 1'b1) begin
          check("reset_release", dut.bridge_apb_rst_n === 1'b0,
                "u_bridge_reset released at the first clk edge after presetn rose");
          check("reset_release", bridge_held === '1,
                {"out of reset at the first clk edge after presetn rose:", held_list(bridge_held, BRIDGE_COUNT, 1)});
        end
      end
      begin
        @(posedge pclk);
        #(PCLK_NS / 4.0);
        if (presetn === 1'b1) begin
          check("reset_release", dut.apb_rst_n === 1'b0,
                "u_apb_reset released at the first pclk edge after presetn rose");
          check("reset_release", apb_held === '1,
                {"out of reset at the first pclk edge after presetn rose:", held_list(apb_held, APB_COUNT, 2)});
          check("reset_release", pready === 1'b0,
                "pready high at the first pclk edge after presetn rose");
        end
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // port_forcing: the 1,600 ps bound from rst_n to the forced ports
  // --------------------------------------------------------------------------
  // From 1,600 ps after rst_n falls until it rises, every ingress ready and
  // egress valid must stay low, glitches included.
  bit port_window;
  int port_generation;

  initial forever begin
    @(negedge rst_n);
    port_generation++;
    fork
      begin
        automatic int generation = port_generation;
        #(PORT_BOUND_NS);
        if (rst_n === 1'b0 && generation == port_generation) begin
          port_window = 1'b1;
          check("port_forcing", in_ready === 4'd0 && eg_valid === 8'd0,
                $sformatf("ingress ready %b, egress valid %b 1,600 ps after rst_n fell", in_ready, eg_valid));
        end
      end
    join_none
  end

  always @(posedge rst_n) port_window = 1'b0;

  always @(in_ready or eg_valid) begin
    if (port_window && rst_n === 1'b0)
      check("port_forcing", in_ready === 4'd0 && eg_valid === 8'd0,
            $sformatf("ingress ready %b, egress valid %b while rst_n is low", in_ready, eg_valid));
  end

  // --------------------------------------------------------------------------
  // pready_forcing: the 10,000 ps bound from presetn to pready
  // --------------------------------------------------------------------------
  bit pready_window;
  int pready_generation;

  initial forever begin
    @(negedge presetn);
    pready_generation++;
    fork
      begin
        automatic int generation = pready_generation;
        #(PREADY_BOUND_NS);
        if (presetn === 1'b0 && generation == pready_generation) begin
          pready_window = 1'b1;
          check("pready_forcing", pready === 1'b0, "pready not low 10,000 ps after presetn fell");
        end
      end
    join_none
  end

  always @(posedge presetn) pready_window = 1'b0;

  always @(pready) begin
    if (pready_window && presetn === 1'b0)
      check("pready_forcing", pready === 1'b0, "pready rose while presetn is low");
  end

  // --------------------------------------------------------------------------
  // Edge placement
  // --------------------------------------------------------------------------
  // Reset edges are kept at least 20 ps from every edge of either clock, so
  // that no check depends on the order of events within one time step.
  function automatic bit near_edge(realtime at);
    longint at_ps   = longint'(at * 1000.0);
    longint clk_ps  = at_ps % 400;
    longint pclk_ps = (at_ps - 1130) % 5020;
    return clk_ps < 20 || clk_ps > 380 || (at_ps >= 1130 && (pclk_ps < 20 || pclk_ps > 5000));
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.033;
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(negedge pclk); while (pready !== 1'b1);
    read_data = prdata;
    error     = pslverr;
    @(posedge pclk);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      $fatal(1, "exception checks: APB write to %h ended with an error", address);
  endtask

  task automatic table_write(input int table_number, input int group, input bit [63:0] word);
    apb_write(12'h020, (table_number << 16) | group);
    apb_write(12'h024, word[31:0]);
    apb_write(12'h028, word[63:32]);
    apb_write(12'h02c, 32'd1);
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    bit        error;
    do begin
      apb_access(1'b0, 12'h004, 32'd0, status, error);
    end while (error || !status[0]);
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  // Each link sends multicast descriptors for its own bank's group, whose
  // slot 0 names ports 0 and 1 of every egress link, so the egress links are
  // busy most cycles and the ingress links open most cycles.
  bit traffic_on;

  for (genvar link = 0; link < 4; link++) begin : g_traffic
    initial begin
      automatic int gap = 0;
      in_valid[link] = 1'b0;
      in_data[link]  = '0;
      forever begin
        @(negedge clk);
        if (in_valid[link] && in_ready[link]) begin
          @(posedge clk);
          #(CLK_NS / 4.0);
          in_valid[link] = 1'b0;
          gap = 6 + $urandom_range(8);
        end else if (!in_valid[link] && traffic_on) begin
          if (gap > 0) begin
            gap--;
          end else begin
            in_data[link] = {2'b01, 33'd0, 3'd0, 2'd0, 10'(link), 46'($urandom) << 14 ^ 46'($urandom)};
            in_valid[link] = 1'b1;
          end
        end
      end
    end
  end

  // One credit a link and cycle for each word seen, none while rst_n is low
  int unsigned credit_queue [8][$];
  int          words_seen;

  for (genvar link = 0; link < 8; link++) begin : g_credit
    initial begin
      credit_valid[link] = 1'b0;
      credit_port[link]  = 3'd0;
      forever begin
        @(negedge clk);
        if (rst_n !== 1'b1) begin
          credit_queue[link].delete();
          credit_valid[link] = 1'b0;
        end else begin
          if (eg_valid[link] === 1'b1) begin
            credit_queue[link].push_back(eg_data[link][78:76]);
            words_seen++;
          end
          if (credit_queue[link].size() > 0) begin
            credit_valid[link] = 1'b1;
            credit_port[link]  = 3'(credit_queue[link].pop_front());
          end else begin
            credit_valid[link] = 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  task automatic core_reset_pulse();
    repeat (150 + $urandom_range(250)) @(posedge clk);
    #(0.02 + 0.76 * $urandom_range(1000) / 1000.0);
    clear_of_edges();
    rst_n = 1'b0;
    #(RESET_NS + 5.0 * $urandom_range(1000) / 1000.0);
    clear_of_edges();
    rst_n = 1'b1;
    repeat (160) @(posedge clk);
  endtask

  // Every other APB reset falls while pready is high, the rest at a random
  // point of an access or between accesses.
  task automatic apb_reset_pulse(input bit on_pready);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'h000;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    if (on_pready) begin
      do @(negedge pclk); while (pready !== 1'b1);
      #(0.1 + 4.8 * $urandom_range(1000) / 1000.0);
    end else begin
      #(0.1 + 40.0 * $urandom_range(1000) / 1000.0);
    end
    clear_of_edges();
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    #(RESET_NS + 5.0 * $urandom_range(1000) / 1000.0);
    clear_of_edges();
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    bit pass;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    traffic_on = 1'b0;

    // power-up reset of both, checked like every later one
    #0.61;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 0.5);
    rst_n   = 1'b1;
    presetn = 1'b1;

    wait_ready();
    for (int group = 0; group < 4; group++) begin
      table_write(0, group, 64'h0303_0303_0303_0303);
      table_write(8, group, 64'h11);
    end
    traffic_on = 1'b1;

    for (int pulse = 0; pulse < CORE_RESETS; pulse++)
      core_reset_pulse();

    for (int pulse = 0; pulse < APB_RESETS; pulse++)
      apb_reset_pulse(pulse % 2 == 0);

    traffic_on = 1'b0;
    repeat (200) @(posedge clk);

    pass = 1'b1;
    foreach (checked[name]) begin
      $display("exception check %s: %0d checked, %0d failed", name, checked[name], failed[name]);
      if (failed[name] != 0)
        pass = 1'b0;
    end
    if (checked.size() != 4) begin
      $error("exception checks: %0d of the 4 checks ran", checked.size());
      pass = 1'b0;
    end
    $display("exception checks: %0d egress words in %0.1f ns", words_seen, $realtime);
    $display("exception checks: resets that found ports high: ingress %0d, egress %0d; pready high at %0d APB resets",
             ingress_armed, egress_armed, pready_armed);
    if (ingress_armed < MIN_INGRESS_ARMED || egress_armed < MIN_EGRESS_ARMED || pready_armed < MIN_PREADY_ARMED) begin
      $error("exception checks: too few resets met high ports (needed %0d ingress, %0d egress, %0d pready)",
             MIN_INGRESS_ARMED, MIN_EGRESS_ARMED, MIN_PREADY_ARMED);
      pass = 1'b0;
    end
    if (pass)
      $display("EXCEPTIONS PASS");
    else
      $display("EXCEPTIONS FAIL");
    $finish;
  end

  initial begin
    #200000.0;
    $error("exception checks: run still going after 200 us");
    $display("EXCEPTIONS FAIL");
    $finish;
  end

endmodule
