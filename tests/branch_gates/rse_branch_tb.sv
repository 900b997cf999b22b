// Branch gates and bonding after idle

`timescale 1ns / 1ps

module rse_branch_tb;

  import rse_pkg::*;
  import rse_model::*;
  import rse_traffic::*;

  localparam real CORE_PERIOD_NS = 0.94118;
  localparam real RESET_NS = 50.0;
  localparam real IDLE_NS = 800.0;
  localparam real LONG_IDLE_NS = 2000.0;
  localparam int ROUNDS = 3;
  localparam int FRAMES = 12;

  localparam logic [AXIL_ADDR_BITS-1:0] REG_CTRL = 12'h000;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_STATUS = 12'h004;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_AGE = 12'h008;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_KEY = 12'h040;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_TABLE = 12'h400;

  // The last beat leaves at edge e, so the output was busy last in cycle
  // e - 1. Its flag is registered at edge e, the enable register takes it at
  // edge e + 1 and the two hold cycles carry the enable to edge e + 3, so no
  // branch passes an edge after e + 4.
  localparam int STOP_EDGES = 4;

  // A symbol at the pins is registered on the next lane edge and written,
  // with the wake toggle, on the edge after. The root synchronizer takes the
  // toggle within two core edges, and a root term lets the branch pass the
  // second edge after it.
  localparam int WAKE_EDGES = 4;

  // The bonding branch's first edge loads the first write pointer flop and
  // its second edge shows the entry. The bonding flag of that cycle opens
  // every later branch three edges on.
  localparam int FOLLOW_EDGES = 4;

  // branches in the order of dut.branch_clk, then the cfg branch
  localparam int BRANCHES = 11;
  localparam int BOND_BRANCHES = 2;
  localparam int CFG_BRANCH = 10;
  string branch_name [BRANCHES] = '{"u_branch_bond0", "u_branch_bond1", "u_branch_merge", "u_branch_parse",
                                    "u_branch_hash", "u_branch_rss", "u_branch_reasm", "u_branch_banks",
                                    "u_branch_out", "u_branch_stats", "u_branch_cfg"};

  // clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [LANES-1:0] lane_rst_n;
  bit clocks_on = 1'b0;

  // lanes
  logic lane0_clk;
  logic lane1_clk;
  logic lane2_clk;
  logic lane3_clk;
  logic [SYMBOL_BITS-1:0] lane0_data;
  logic [SYMBOL_BITS-1:0] lane1_data;
  logic [SYMBOL_BITS-1:0] lane2_data;
  logic [SYMBOL_BITS-1:0] lane3_data;
  logic lane0_valid;
  logic lane1_valid;
  logic lane2_valid;
  logic lane3_valid;

  // AXI4-Stream
  logic [BEAT_BITS-1:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [5:0] m_axis_tdest;
  logic [7:0] m_axis_tid;
  logic [15:0] m_axis_tuser;
  logic m_axis_tready;

  // AXI4-Lite
  logic cfg_clk_out;
  logic [AXIL_ADDR_BITS-1:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [AXIL_ADDR_BITS-1:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic [SCAN_CHAINS-1:0] scan_out;

  rse_top dut (
    .lane0_clk      (lane0_clk),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane0_data),
    .lane0_valid    (lane0_valid),
    .lane1_clk      (lane1_clk),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane1_data),
    .lane1_valid    (lane1_valid),
    .lane2_clk      (lane2_clk),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane2_data),
    .lane2_valid    (lane2_valid),
    .lane3_clk      (lane3_clk),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane3_data),
    .lane3_valid    (lane3_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_out    (cfg_clk_out),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  rse_port_driver #(.PORT(0)) port0 (
    .lane0_clk   (lane0_clk),
    .lane0_data  (lane0_data),
    .lane0_valid (lane0_valid),
    .lane1_clk   (lane1_clk),
    .lane1_data  (lane1_data),
    .lane1_valid (lane1_valid)
  );

  rse_port_driver #(.PORT(1)) port1 (
    .lane0_clk   (lane2_clk),
    .lane0_data  (lane2_data),
    .lane0_valid (lane2_valid),
    .lane1_clk   (lane3_clk),
    .lane1_data  (lane3_data),
    .lane1_valid (lane3_valid)
  );

  rse_axil_master axil (
    .clk     (cfg_clk_out),
    .rst_n   (cfg_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  rse_axis_sink sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tdest  (m_axis_tdest),
    .tid    (m_axis_tid),
    .tuser  (m_axis_tuser),
    .tready (m_axis_tready)
  );

  // core clock, edges on absolute times
  initial begin
    real edge_time;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + CORE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  string test_name;
  int failures = 0;
  int next_flow = 0;

  function automatic void note(string text);
    $display("branch: %0.1f ns: %0s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("BRANCH FAIL: %0.1f ns: %0s", $realtime, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // watch every branch clock
  logic [BRANCHES-1:0] branch_clk;
  realtime first_edge [BRANCHES];
  realtime last_edge [BRANCHES];

  assign branch_clk = {dut.cfg_branch_clk, dut.branch_clk};

  for (genvar b = 0; b < BRANCHES; b++) begin : g_watch
    always @(posedge branch_clk[b]) begin
      if (first_edge[b] < 0.0) begin
        first_edge[b] = $realtime;
      end
      last_edge[b] = $realtime;
    end
  end

  function automatic void forget_edges();
    for (int b = 0; b < BRANCHES; b++) begin
      first_edge[b] = -1.0;
    end
  endfunction

  // Take the beat at mid-cycle, clear of the sink's drive and the DUT's edge;
  // it leaves at the next rising edge.
  realtime last_beat = -1.0;

  always @(negedge core_clk) begin
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      last_beat = $realtime + CORE_PERIOD_NS / 2.0;
    end
  end

  function automatic int cycles_after(realtime t, realtime from);
    return int'($floor((t - from) / CORE_PERIOD_NS + 0.5));
  endfunction

  // register access
  task automatic reg_write(logic [AXIL_ADDR_BITS-1:0] addr, logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axil.write(addr, data, 4'hF, resp, done);
    if (!done || resp !== 2'b00) begin
      fail($sformatf("write of %h to %h: done %0d, bresp %0d", data, addr, done, resp));
    end
  endtask

  task automatic reg_read(logic [AXIL_ADDR_BITS-1:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axil.read(addr, data, resp, done);
    if (!done || resp !== 2'b00) begin
      fail($sformatf("read of %h: done %0d, rresp %0d", addr, done, resp));
    end
  endtask

  // key, table, age limit and enable
  task automatic configure(int age);
    logic [KEY_BITS-1:0] key;
    logic [31:0] status;
    realtime issued;
    int polls;

    status = '0;
    polls = 0;
    while (!status[0] && polls < 600) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (!status[0]) begin
      fail("STATUS.READY never rose");
    end

    reg_write(REG_AGE, 32'(age));
    model::age_limit = age;
    for (int i = 0; i < KEY_BITS / 32; i++) begin
      key[32*i +: 32] = traffic::next32();
    end
    issued = $realtime;
    for (int k = 0; k < KEY_BITS / 32; k++) begin
      reg_write(REG_KEY + 12'(4 * k), key[KEY_BITS-1-32*k -: 32]);
    end
    model::note_key_write(issued, $realtime, key);
    for (int w = 0; w < 256; w++) begin
      logic [31:0] word;
      word = traffic::next32() & 32'h3F3F3F3F;
      issued = $realtime;
      reg_write(REG_TABLE + 12'(4 * w), word);
      model::note_table_write(w, issued, $realtime, word);
    end
    reg_write(REG_CTRL, 32'd1);
    model::enable = 1'b1;
    note($sformatf("configured, age limit %0d", age));
  endtask

  // a marker pair on both ports, then STATUS until both are aligned
  task automatic align();
    logic [31:0] status;
    int polls;
    port0.send_marker();
    port1.send_marker();
    status = '0;
    polls = 0;
    while (status[2:1] != 2'b11 && polls < 200) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[2:1] != 2'b11) begin
      fail($sformatf("ports not aligned after a marker pair, STATUS %h", status));
    end
    note("both ports aligned");
  endtask

  // one frame on a flow of its own, so that every frame may go out at once
  function automatic rse_fragment send_frame(int port);
    rse_frame fr;
    fr = traffic::random_frame(next_flow, 3, MIN_LENGTH, MAX_LENGTH);
    next_flow++;
    foreach (fr.frags[i]) begin
      fr.frags[i].port = port;
      model::offer(fr.frags[i], FATE_DELIVER, "");
      if (port == 0) begin
        port0.send(fr.frags[i]);
      end else begin
        port1.send(fr.frags[i]);
      end
    end
    return fr.frags[0];
  endfunction

  // wait until every fragment is out
  task automatic drain(int timeout_cycles);
    int waited;
    waited = 0;
    while (!(port0.quiet() && port1.quiet()) && waited < timeout_cycles) begin
      core_cycles(16);
      waited += 16;
    end
    while ((model::outstanding() != 0 || sink.open_count() != 0) && waited < timeout_cycles) begin
      core_cycles(16);
      waited += 16;
    end
    if (waited >= timeout_cycles) begin
      fail($sformatf("drain timed out with %0d fragments still expected", model::outstanding()));
      model::show_outstanding(4);
    end
  endtask

  // every branch stopped within STOP_EDGES of the last beat, and still stopped
  task automatic check_stopped(string what);
    int worst;
    string stopped;
    worst = -1000;
    stopped = "";
    for (int b = 0; b < BRANCHES; b++) begin
      int after;
      after = cycles_after(last_edge[b], last_beat);
      if (after > worst) begin
        worst = after;
      end
      stopped = {stopped, $sformatf(" %0s:%0d", branch_name[b].substr(9, branch_name[b].len() - 1), after)};
      if (after > STOP_EDGES) begin
        fail($sformatf("%0s: %0s passed edge e + %0d after the last beat left at edge e, at %0.1f ns, against e + %0d at most",
                       what, branch_name[b], after, last_edge[b], STOP_EDGES));
      end
    end
    note($sformatf("%0s: last edge of each branch against the last beat at %0.1f ns:%0s", what, last_beat,
                   stopped));
    $display("FIGURE branch_stop_edges:%0s %0d", what, worst);
  endtask

  // the bonding branch of each port opens within WAKE_EDGES of the lane edge
  // that writes the first entry, and every later branch within FOLLOW_EDGES
  // of the first bonding edge
  task automatic check_woken(string what, rse_fragment first [PORTS]);
    realtime bond_first;
    string opened;
    bond_first = -1.0;
    opened = "";
    for (int p = 0; p < PORTS; p++) begin
      realtime written;
      realtime limit;
      written = first[p].t_first - port0.drive_ns + 2.0 * ((p == 0) ? port0.clock0.period_ns : port1.clock0.period_ns);
      limit = written + WAKE_EDGES * CORE_PERIOD_NS + 0.001;
      if (first_edge[p] < 0.0 || first_edge[p] > limit) begin
        fail($sformatf("%0s: %0s first passed an edge at %0.1f ns, the lane wrote at %0.1f ns and %0d edges are allowed",
                       what, branch_name[p], first_edge[p], written, WAKE_EDGES));
      end
      opened = {opened, $sformatf(" %0s:%0.1f", branch_name[p].substr(9, branch_name[p].len() - 1),
                                  (first_edge[p] - written) / CORE_PERIOD_NS)};
      if (first_edge[p] >= 0.0 && (bond_first < 0.0 || first_edge[p] < bond_first)) begin
        bond_first = first_edge[p];
      end
    end
    for (int b = BOND_BRANCHES; b < CFG_BRANCH; b++) begin
      if (first_edge[b] < 0.0 || first_edge[b] > bond_first + FOLLOW_EDGES * CORE_PERIOD_NS + 0.001) begin
        fail($sformatf("%0s: %0s first passed an edge at %0.1f ns, the first bonding edge was at %0.1f ns and %0d edges are allowed",
                       what, branch_name[b], first_edge[b], bond_first, FOLLOW_EDGES));
      end
      opened = {opened, $sformatf(" %0s:%0d", branch_name[b].substr(9, branch_name[b].len() - 1),
                                  cycles_after(first_edge[b], bond_first))};
    end
    note($sformatf("%0s: first edges, bonding in cycles after the lane write, the rest after the first bonding edge:%0s",
                   what, opened));
  endtask

  // traffic on both ports, idle, and again, with the gates watched
  task automatic test_gates();
    rse_fragment first [PORTS];
    configure(16);
    align();
    port0.skip_per_10k = '{40, 40};
    port1.skip_per_10k = '{40, 40};
    port0.gap_per_10k = '{20, 20};
    port1.gap_per_10k = '{20, 20};
    #(IDLE_NS);
    for (int round = 0; round < ROUNDS; round++) begin
      string what;
      what = $sformatf("round%0d", round);
      forget_edges();
      for (int i = 0; i < FRAMES; i++) begin
        rse_fragment fg;
        fg = send_frame(i % PORTS);
        if (i < PORTS) begin
          first[i] = fg;
        end
      end
      drain(8000);
      note($sformatf("%0s: %0d packets checked, idle from the last beat at %0.1f ns", what,
                     model::packets_checked, last_beat));
      check_woken(what, first);
      #(IDLE_NS);
      check_stopped(what);
    end
  endtask

  // measured skew of each port at every pair read in lock step
  real pin_skew [PORTS];
  int lead_lane [PORTS];
  bit judge_skew = 1'b0;
  int skew_checked [PORTS] = '{0, 0};
  int skew_missed [PORTS] = '{0, 0};
  logic [1:0] arrived;
  int skew_count [PORTS];
  int skew_lane [PORTS];

  // take the arrival difference of each pair that bonding reads in lock step
  always @(negedge core_clk) begin
    int difference [PORTS];
    arrived = {dut.u_bond1.pair_read, dut.u_bond0.pair_read};
    difference[0] = int'(dut.u_bond0.difference);
    difference[1] = int'(dut.u_bond1.difference);
    for (int p = 0; p < PORTS; p++) begin
      skew_count[p] = (difference[p] < 0) ? -difference[p] : difference[p];
      skew_lane[p] = (difference[p] < 0) ? 1 : 0;
    end
  end

  function automatic void skew_taken(int p);
    real error;
    if (!judge_skew) begin
      return;
    end
    skew_checked[p]++;
    error = real'(skew_count[p]) - pin_skew[p];
    if (error > 1.0 || error < -1.0 || (skew_count[p] != 0 && skew_lane[p] != lead_lane[p])) begin
      skew_missed[p]++;
      fail($sformatf("port %0d measured a skew of %0d cycles with lane %0d leading, the pins give %0.2f cycles with lane %0d leading",
                     p, skew_count[p], skew_lane[p], pin_skew[p], lead_lane[p]));
    end
  endfunction

  always @(posedge branch_clk[0]) begin
    if (arrived[0]) begin
      skew_taken(0);
    end
  end

  always @(posedge branch_clk[1]) begin
    if (arrived[1]) begin
      skew_taken(1);
    end
  end

  // lane skew measured by bonding before and after a long idle
  task automatic test_skew();
    configure(16);
    align();
    judge_skew = 1'b1;
    for (int round = 0; round < 2; round++) begin
      string what;
      what = (round == 0) ? "before idle" : "after idle";
      if (round == 1) begin
        note($sformatf("long idle of %0.0f ns, then a lone marker pair and traffic", LONG_IDLE_NS));
        #(LONG_IDLE_NS);
        port0.send_marker();
        port1.send_marker();
        #(IDLE_NS);
      end
      for (int i = 0; i < FRAMES; i++) begin
        void'(send_frame(i % PORTS));
      end
      drain(8000);
      note($sformatf("%0s: %0d packets checked, %0d and %0d skew measurements, %0d and %0d outside one cycle of the pins",
                     what, model::packets_checked, skew_checked[0], skew_checked[1], skew_missed[0],
                     skew_missed[1]));
    end
    $display("FIGURE bond_skew_misses %0d", skew_missed[0] + skew_missed[1]);
  endtask

  // Both lanes of a port share one frequency. Lane 1 of port 0 lags by 3.5
  // core cycles and lane 0 of port 1 by 2.5, both inside one symbol time.
  task automatic setup_clocks();
    real skew_ns [PORTS];
    skew_ns[0] = 3.5 * CORE_PERIOD_NS;
    skew_ns[1] = 2.5 * CORE_PERIOD_NS;
    port0.clock0.phase_ns = 1.0;
    port0.clock1.phase_ns = 1.0 + skew_ns[0];
    port1.clock1.phase_ns = 2.7;
    port1.clock0.phase_ns = 2.7 + skew_ns[1];
    port1.clock0.offset_ppm = 50.0;
    port1.clock1.offset_ppm = 50.0;
    for (int p = 0; p < PORTS; p++) begin
      pin_skew[p] = skew_ns[p] / CORE_PERIOD_NS;
    end
    lead_lane = '{0, 1};
    port0.clock0.running = 1'b1;
    port0.clock1.running = 1'b1;
    port1.clock0.running = 1'b1;
    port1.clock1.running = 1'b1;
  endtask

  // watchdog
  initial begin
    #40000.0;
    fail("watchdog: run not finished after 40000 ns");
    $display("BRANCH FAIL");
    $finish;
  end

  // all resets together, then the test
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gates";
    end
    traffic::seed(test_name.len() * 7919 + int'(test_name[0]));
    model::init();
    forget_edges();
    for (int b = 0; b < BRANCHES; b++) begin
      last_edge[b] = -1.0;
    end
    note($sformatf("test %0s, buffer depth %0d", test_name, EB_DEPTH));
    sink.period_ns = CORE_PERIOD_NS;
    axil.period_ns = 2.0 * CORE_PERIOD_NS;
    sink.quiet_from = 10;
    setup_clocks();
    clocks_on = 1'b1;
    #(RESET_NS / 2.0);
    sink.checking = 1'b1;
    #(RESET_NS / 2.0);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    axil.checking = 1'b1;
    case (test_name)
      "gates": test_gates();
      "skew": test_skew();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    model::final_check(1'b0);
    failures += model::failures + sink.failures + axil.failures;
    note($sformatf("%0d packets checked, %0d failures", model::packets_checked, failures));
    $display("%0s", (failures == 0) ? "BRANCH PASS" : "BRANCH FAIL");
    $finish;
  end

endmodule
