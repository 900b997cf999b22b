// Receive steering engine testbench

`timescale 1ns / 1ps

module rse_tb;

  import rse_pkg::*;
  import rse_model::*;
  import rse_traffic::*;

  localparam real LANE_PERIOD_NS = 6.6007;
  localparam real MIN_RESET_NS = 50.0;

  localparam logic [AXIL_ADDR_BITS-1:0] REG_CTRL = 12'h000;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_STATUS = 12'h004;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_AGE = 12'h008;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_CLEAR = 12'h00C;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_KEY = 12'h040;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_COUNTER = 12'h100;
  localparam logic [AXIL_ADDR_BITS-1:0] REG_TABLE = 12'h400;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [LANES-1:0] lane_rst_n;
  real core_period_ns = 0.94118;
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

  // scan, held off but for the bypass check of the config run
  logic scan_en;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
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
    core_clk = 1'b0;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  // run state
  string test_name;
  string part_name;
  int seed_value = 1;
  real watchdog_ns = 30000.0;
  bit needs_marker [PORTS] = '{1'b0, 1'b0};
  bit enable_unknown = 1'b0;

  // core resets in which cfg_clk_out did not run
  int core_resets = 0;
  int cfg_clock_stops = 0;
  int first_stop_edges = 0;
  realtime first_stop_time = 0.0;

  int fresh_base = 64;
  int next_fresh = 64;
  bit reserved_flow [FLOWS];
  logic [KEY_BITS-1:0] run_key = '0;
  int run_age = 16;

  // results of accesses started in the background
  logic [31:0] side_data;
  logic [1:0] side_resp;
  bit side_done;

  task automatic side_access(bit write, logic [AXIL_ADDR_BITS-1:0] addr, logic [31:0] value,
                             int lead = 0);
    side_done = 1'b0;
    fork
      begin
        if (write) begin
          axil.write_split(addr, value, 4'hF, lead, side_resp, side_done);
        end else begin
          axil.read(addr, side_data, side_resp, side_done);
        end
      end
    join_none
  endtask

  // traffic generator settings
  bit generate_on [PORTS] = '{1'b0, 1'b0};
  int gen_flow_lo = 0;
  int gen_flow_hi = 31;
  int gen_max_fragments = 3;
  int gen_lo = MIN_LENGTH;
  int gen_hi = MAX_LENGTH;
  int gen_backlog = 2;
  int gen_open = 2;
  int gen_poison_percent = 0;
  longint generated = 0;

  function automatic void note(string text);
    $display("bench: %0.1f ns: %0s", $realtime, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic real random_ns(real limit);
    return limit * real'(traffic::range(0, 9999)) / 10000.0;
  endfunction

  // register access
  task automatic reg_write(input logic [AXIL_ADDR_BITS-1:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    bit done;
    axil.write(addr, data, strb, resp, done);
    if (!done) begin
      model::fail($sformatf("write of %h to %h did not complete", data, addr));
    end else if (resp !== expected) begin
      model::fail($sformatf("write to %h: bresp %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_read(input logic [AXIL_ADDR_BITS-1:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    bit done;
    axil.read(addr, data, resp, done);
    if (!done) begin
      model::fail($sformatf("read of %h did not complete", addr));
    end else if (resp !== expected) begin
      model::fail($sformatf("read of %h: rresp %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_expect(input logic [AXIL_ADDR_BITS-1:0] addr, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      model::fail($sformatf("%0s: read %h from %h, expected %h", what, data, addr, value));
    end
  endtask

  task automatic write_key(logic [KEY_BITS-1:0] value);
    realtime t_issue;
    t_issue = $realtime;
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_KEY + 12'(4 * k), value[KEY_BITS-1-32*k -: 32]);
    end
    model::note_key_write(t_issue, $realtime, value);
  endtask

  task automatic write_table(int word, logic [31:0] value);
    realtime t_issue;
    t_issue = $realtime;
    reg_write(REG_TABLE + 12'(4 * word), value);
    model::note_table_write(word, t_issue, $realtime, value);
  endtask

  task automatic write_age(int value);
    reg_write(REG_AGE, 32'(value));
    model::age_limit = value;
  endtask

  task automatic write_enable(bit value);
    reg_write(REG_CTRL, {31'b0, value});
    model::enable = value;
    if (!value) begin
      model::lose_all();
    end
  endtask

  function automatic logic [31:0] random_word(int ring_mask);
    logic [31:0] value;
    value = traffic::next32();
    for (int e = 0; e < 4; e++) begin
      value[8*e +: 6] = value[8*e +: 6] & 6'(ring_mask);
    end
    return value;
  endfunction

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 600) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (!status[0]) begin
      model::fail("STATUS.READY never rose");
    end
  endtask

  // key, table, age limit and enable, as every run starts
  task automatic configure(int age, int ring_mask);
    write_age(age);
    run_age = age;
    for (int i = 0; i < 10; i++) begin
      run_key[32*i +: 32] = traffic::next32();
    end
    write_key(run_key);
    for (int w = 0; w < 256; w++) begin
      write_table(w, random_word(ring_mask));
    end
    write_enable(1'b1);
    note($sformatf("configured: age limit %0d, %0d rings", age, ring_mask + 1));
  endtask

  // the cfg registers after a cfg reset
  task automatic reconfigure();
    write_age(run_age);
    write_key(run_key);
    write_enable(1'b1);
  endtask

  task automatic align(int mask);
    logic [31:0] status;
    int polls;
    if (mask[0]) begin
      port0.send_marker();
    end
    if (mask[1]) begin
      port1.send_marker();
    end
    polls = 0;
    status = '0;
    while ((int'(status[2:1]) & mask) != mask && polls < 200) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if ((int'(status[2:1]) & mask) != mask) begin
      model::fail($sformatf("ports not aligned after markers, STATUS %h", status));
    end
    needs_marker[0] = 1'b0;
    needs_marker[1] = 1'b0;
  endtask

  // traffic
  function automatic int fresh_flow();
    int flow;
    while (reserved_flow[next_fresh] && next_fresh < FLOWS - 1) begin
      next_fresh++;
    end
    flow = next_fresh;
    next_fresh++;
    if (next_fresh >= FLOWS) begin
      model::fail("out of fresh flows");
      next_fresh = fresh_base;
    end
    return flow;
  endfunction

  function automatic void send_fragment(rse_fragment fg, int port, fate_t fate = FATE_DELIVER,
                                        string cause = "");
    fg.port = port;
    if (needs_marker[port]) begin
      fg.marker_before = 1'b1;
      needs_marker[port] = 1'b0;
    end
    if (fate == FATE_DELIVER && enable_unknown) begin
      fate = FATE_MAYBE;
      cause = "cfg reset";
      fg.frame.ring_free = 1'b1;
      model::retire(fg.frame.flow);
    end
    if (fate == FATE_DELIVER && !model::enable) begin
      fate = FATE_LOST;
      cause = "disabled";
    end
    if (fate == FATE_DELIVER && model::link_may_refuse(fg)) begin
      fate = FATE_MAYBE;
      cause = "link loss";
    end
    model::offer(fg, fate, cause);
    if (port == 0) begin
      port0.send(fg);
    end else begin
      port1.send(fg);
    end
  endfunction

  function automatic void send_frame(rse_frame fr, int port);
    foreach (fr.frags[i]) begin
      send_fragment(fr.frags[i], (port < 0) ? traffic::range(0, 1) : port);
    end
  endfunction

  function automatic rse_frame single_frame(int flow, int length);
    int lengths[$];
    lengths.push_back(length);
    return traffic::frame_of(flow, traffic::random_layout(length), lengths);
  endfunction

  function automatic int backlog_of(int port);
    return (port == 0) ? port0.backlog() : port1.backlog();
  endfunction

  function automatic bit port_quiet(int port);
    return (port == 0) ? port0.quiet() : port1.quiet();
  endfunction

  task automatic wait_port_quiet(int port);
    while (!port_quiet(port)) begin
      #2.0;
    end
  endtask

  // a single-fragment frame on a fresh flow with a one-bit error in its payload
  function automatic void poisoned_fragment(int port, int length = 0);
    rse_frame fr;
    rse_fragment fg;
    int beat;
    fr = single_frame(fresh_flow(), (length > 0) ? length : traffic::range(gen_lo, gen_hi));
    fg = fr.frags[0];
    beat = traffic::range(1, fg.link_beats.size() - 1);
    fg.sync_flip[beat] = 4'(1 << traffic::range(0, 3));
    send_fragment(fg, port, FATE_LOST, "poison");
    model::retire(fr.flow);
  endfunction

  // A flow starts with one frame alone, because the block takes the sequence number of the
  // first header it sees after a flow clear. A second frame waits until the first is out.
  function automatic int pick_flow();
    for (int attempt = 0; attempt < 32; attempt++) begin
      int flow;
      int limit;
      flow = traffic::range(gen_flow_lo, gen_flow_hi);
      limit = (model::flows[flow].current == 0) ? 1 : gen_open;
      if (!model::flows[flow].retired && model::frames_open(flow) < limit) begin
        return flow;
      end
    end
    return -1;
  endfunction

  // one frame alone, so that a flow's record takes its sequence number
  task automatic start_flow(int flow);
    rse_frame fr;
    fr = single_frame(flow, MIN_LENGTH);
    send_frame(fr, 0);
    drain(2000);
  endtask

  // the port with less queued, or the only one generating
  function automatic int generator_port();
    if (generate_on[0] && generate_on[1]) begin
      if (backlog_of(0) == backlog_of(1)) begin
        return traffic::range(0, 1);
      end
      return (backlog_of(0) < backlog_of(1)) ? 0 : 1;
    end
    return generate_on[0] ? 0 : 1;
  endfunction

  // keeps both ports at line rate while generate_on is set
  initial begin
    rse_frame fr;
    int flow;
    forever begin
      #2.0;
      if ((generate_on[0] && backlog_of(0) < gen_backlog) ||
          (generate_on[1] && backlog_of(1) < gen_backlog)) begin
        flow = pick_flow();
        if (gen_poison_percent > 0 && traffic::chance(gen_poison_percent)) begin
          poisoned_fragment(generator_port());
          generated++;
        end else if (flow >= 0) begin
          fr = traffic::random_frame(flow, gen_max_fragments, gen_lo, gen_hi);
          foreach (fr.frags[i]) begin
            send_fragment(fr.frags[i], generator_port());
            generated++;
          end
        end
      end
    end
  end

  task automatic traffic_on(int flow_lo, int flow_hi, int max_fragments, int lo, int hi);
    gen_flow_lo = flow_lo;
    gen_flow_hi = flow_hi;
    gen_max_fragments = max_fragments;
    gen_lo = lo;
    gen_hi = hi;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
  endtask

  task automatic traffic_off();
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
  endtask

  // wait until every fragment that must come out has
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
      model::fail($sformatf("drain timed out with %0d fragments still expected", model::outstanding()));
      model::show_outstanding(6);
    end
    core_cycles(64);
    note($sformatf("drained, %0d packets checked", model::packets_checked));
  endtask

  // wait for one fragment at the sink
  task automatic wait_out(rse_fragment fg, int timeout_cycles);
    int waited;
    waited = 0;
    while (!fg.out && waited < timeout_cycles) begin
      core_cycles(4);
      waited += 4;
    end
    if (!fg.out) begin
      model::fail($sformatf("%0s not out %0d cycles after it was queued", model::describe(fg),
                     timeout_cycles));
    end
  endtask

  // one counter against what the model expects by now
  task automatic expect_counter(int n, string what);
    logic [31:0] value;
    reg_read(REG_COUNTER + 12'(4 * n), value);
    if (!model::counter_ok(n, value)) begin
      model::fail($sformatf("%0s: %0s reads %0d, expected %0d to %0d", what, model::event_name[n],
                     value, model::count_lo[n], model::count_hi[n]));
    end
  endtask

  // ageing needs up to the limit plus a sweep of the flow records
  task automatic wait_ageing();
    core_cycles((model::age_limit + 3) * 256 * 2);
  endtask

  task automatic check_counters(bit balance);
    logic [31:0] value [EVENTS];
    longint dropped;
    for (int n = 0; n < EVENTS; n++) begin
      reg_read(REG_COUNTER + 12'(4 * n), value[n]);
      if (!model::counter_ok(n, value[n])) begin
        model::fail($sformatf("counter %0s reads %0d, expected %0d to %0d", model::event_name[n], value[n],
                       model::count_lo[n], model::count_hi[n]));
      end
    end
    if (balance) begin
      dropped = 0;
      for (int n = EV_DROP_POISON; n <= EV_DROP_DUPLICATE; n++) begin
        dropped += longint'(value[n]);
      end
      if (longint'(value[EV_FRAG_IN]) != longint'(value[EV_FRAG_OUT]) + dropped) begin
        model::fail($sformatf("FRAG_IN %0d is not FRAG_OUT %0d plus the drops %0d", value[EV_FRAG_IN],
                       value[EV_FRAG_OUT], dropped));
      end
    end
    note($sformatf("counters read: in %0d out %0d frames %0d errors %0d", value[EV_FRAG_IN],
                   value[EV_FRAG_OUT], value[EV_FRAME_OUT], value[EV_FRAME_ERROR]));
  endtask

  // settle what the model still holds, read the counters and give the verdict
  task automatic finish_run(bit aged_out, bit balance);
    int total;

    // One line for every core reset in which cfg_clk_out did not run, so that it leaves
    // room for the other failures in the model's list.
    if (cfg_clock_stops > 0) begin
      model::fail($sformatf("cfg_clk_out did not run in %0d of %0d core resets, the first at %0.1f ns with %0d edges in %0.1f ns",
                     cfg_clock_stops, core_resets, first_stop_time, first_stop_edges, MIN_RESET_NS));
    end
    model::final_check(aged_out);
    check_counters(balance);
    total = model::failures + sink.failures + axil.failures;
    note($sformatf("%0d packets checked, %0d error records, %0d fragments offered, %0d failures",
                   model::packets_checked, model::error_records, model::next_fragment, total));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // resets
  longint cfg_edges = 0;
  realtime core_release_time = 0.0;

  always @(posedge cfg_clk_out) begin
    cfg_edges++;
  end

  realtime reset_assert_time = 0.0;
  realtime reset_release_time = 0.0;
  bit reset_done = 1'b1;

  // Assert the chosen pins at one instant and release them together. cfg_clk_out must keep
  // running at half the core rate through a core reset.
  task automatic reset_pulse(bit core, bit cfg, logic [LANES-1:0] lanes, real length_ns);
    longint edges;
    int expected;
    reset_done = 1'b0;
    if (core) begin
      traffic_off();
      core_rst_n = 1'b0;
      model::core_reset();
      port0.flush();
      port1.flush();
      next_fresh = fresh_base;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      model::cfg_reset($realtime);
    end
    lane_rst_n = lane_rst_n & ~lanes;
    reset_assert_time = $realtime;
    edges = cfg_edges;
    #(length_ns);
    expected = int'($floor(length_ns / (2.0 * core_period_ns)));
    if (core) begin
      core_resets++;
    end
    if (core && cfg_edges - edges < expected - 1) begin
      if (cfg_clock_stops == 0) begin
        first_stop_time = reset_assert_time;
        first_stop_edges = int'(cfg_edges - edges);
      end
      cfg_clock_stops++;
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = '1;
    reset_release_time = $realtime;
    if (core) begin
      core_release_time = $realtime;
    end
    reset_done = 1'b1;
  endtask

  // Assert the chosen pins at random instants up to 20 ns apart and hold each for 50 to
  // 70 ns, so that the resets overlap and end in any order.
  task automatic staggered_reset(bit core, bit cfg, logic [LANES-1:0] lanes);
    logic [LANES+1:0] pins;
    real fall_ns [LANES+2];
    real rise_ns [LANES+2];
    bit fell [LANES+2];
    bit rose [LANES+2];
    realtime t_start;
    realtime t_core;
    real t_next;
    longint edges;
    int next;
    bit falling;
    pins = {core, cfg, lanes};
    for (int i = 0; i < LANES + 2; i++) begin
      fall_ns[i] = random_ns(20.0);
      rise_ns[i] = fall_ns[i] + MIN_RESET_NS + random_ns(20.0);
      fell[i] = !pins[i];
      rose[i] = !pins[i];
    end
    reset_done = 1'b0;
    t_start = $realtime;
    t_core = 0.0;
    edges = 0;
    reset_assert_time = t_start + 1.0e9;

    // step through the pin edges in time order
    forever begin
      next = -1;
      t_next = 1.0e9;
      falling = 1'b0;
      for (int i = 0; i < LANES + 2; i++) begin
        if (!fell[i] && fall_ns[i] < t_next) begin
          next = i;
          t_next = fall_ns[i];
          falling = 1'b1;
        end
        if (fell[i] && !rose[i] && rise_ns[i] < t_next) begin
          next = i;
          t_next = rise_ns[i];
          falling = 1'b0;
        end
      end
      if (next < 0) begin
        break;
      end
      #(t_start + t_next - $realtime);
      if (falling) begin
        fell[next] = 1'b1;
        if ($realtime < reset_assert_time) begin
          reset_assert_time = $realtime;
        end
        case (next)
          LANES: begin
            cfg_rst_n = 1'b0;
            model::cfg_reset($realtime);
          end
          LANES + 1: begin
            traffic_off();
            core_rst_n = 1'b0;
            model::core_reset();
            port0.flush();
            port1.flush();
            next_fresh = fresh_base;
            t_core = $realtime;
            edges = cfg_edges;
          end
          default: lane_rst_n[next] = 1'b0;
        endcase
      end else begin
        rose[next] = 1'b1;
        case (next)
          LANES: cfg_rst_n = 1'b1;
          LANES + 1: begin
            core_resets++;
            if (cfg_edges - edges < longint'($floor(($realtime - t_core) / (2.0 * core_period_ns))) - 1) begin
              if (cfg_clock_stops == 0) begin
                first_stop_time = t_core;
                first_stop_edges = int'(cfg_edges - edges);
              end
              cfg_clock_stops++;
            end
            core_rst_n = 1'b1;
            core_release_time = $realtime;
          end
          default: lane_rst_n[next] = 1'b1;
        endcase
      end
    end
    reset_release_time = $realtime;
    reset_done = 1'b1;
  endtask

  task automatic core_reset_pulse(real length_ns);
    reset_pulse(1'b1, 1'b0, '0, length_ns);
  endtask

  // report how soon after a release an access was offered
  function automatic void note_offer(string what);
    note($sformatf("%0s offered %0.2f ns after the release", what,
                   axil.offer_time - reset_release_time));
  endfunction

  // links carry IDLE until the lane logic is out of reset, then a marker
  task automatic relink(int mask);
    if (mask[0]) begin
      port0.send_idle(24);
    end
    if (mask[1]) begin
      port1.send_idle(24);
    end
    align(mask);
  endtask

  // lane clocks for each run
  task automatic setup_clocks();
    real offset [LANES];
    real phase [LANES];
    real period;
    period = LANE_PERIOD_NS;
    for (int l = 0; l < LANES; l++) begin
      offset[l] = real'(traffic::range(-100, 100));
      phase[l] = random_ns(LANE_PERIOD_NS);
    end
    if (test_name == "stress") begin
      period = 4.0 * core_period_ns;
      for (int l = 0; l < LANES; l++) begin
        offset[l] = -real'(traffic::range(30, 80));
      end
    end
    if (test_name == "stress") begin
      offset[1] = offset[0] + 5.0;
      offset[2] = offset[3] + 5.0;
      phase[1] = phase[0];
      phase[2] = phase[3];
    end

    // Give the two lanes of each port one offset and phases less than a core cycle apart,
    // so that a pair written on both lanes after idle is seen in one core cycle.
    if (test_name == "wake") begin
      offset[1] = offset[0];
      offset[3] = offset[2];
      phase[1] = phase[0] + random_ns(core_period_ns);
      phase[3] = phase[2] + random_ns(core_period_ns);
    end
    port0.clock0.period_ns = period;
    port0.clock1.period_ns = period;
    port1.clock0.period_ns = period;
    port1.clock1.period_ns = period;
    port0.clock0.offset_ppm = offset[0];
    port0.clock1.offset_ppm = offset[1];
    port1.clock0.offset_ppm = offset[2];
    port1.clock1.offset_ppm = offset[3];
    port0.clock0.phase_ns = phase[0];
    port0.clock1.phase_ns = phase[1];
    port1.clock0.phase_ns = phase[2];
    port1.clock1.phase_ns = phase[3];
    if (test_name == "workload") begin
      port1.clock0.spread_ppm = 3000.0;
      port1.clock1.spread_ppm = 3000.0;
      port1.clock0.spread_period_ns = 4000.0;
      port1.clock1.spread_period_ns = 3000.0;
    end
    port0.clock0.running = 1'b1;
    port0.clock1.running = 1'b1;
    port1.clock0.running = 1'b1;
    port1.clock1.running = 1'b1;
  endtask

  // watchdog
  initial begin
    wait (clocks_on);
    while ($realtime < watchdog_ns) begin
      #100.0;
    end
    model::fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // line rate on all lanes, then a full reassembly buffer drained at one beat a cycle
  task automatic test_workload();
    rse_frame fr;
    real ratio;
    int waited;
    watchdog_ns = 30000.0;
    wait_ready();
    configure(0, 15);
    align(3);
    port0.marker_percent = 5;
    port1.marker_percent = 5;
    port0.skip_per_10k = '{10, 10};
    port1.skip_per_10k = '{10, 10};
    sink.mode = sink.READY_RANDOM;
    sink.ready_percent = 97;
    traffic_on(0, 63, 4, MIN_LENGTH, MAX_LENGTH);
    #500.0;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int step = 0; step < 5; step++) begin
      #1000.0;
      note($sformatf("workload: %0d fragments offered, %0d packets out", generated,
                     sink.packets));
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    traffic_off();
    port0.marker_percent = 0;
    port1.marker_percent = 0;
    sink.mode = sink.READY_ALWAYS;
    drain(20000);

    // fill every slot with a 16-beat fragment while tready is low
    sink.mode = sink.READY_LOW;
    for (int i = 0; i < SLOTS; i++) begin
      fr = single_frame(fresh_flow(), MAX_LENGTH);
      send_frame(fr, i % 2);
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    core_cycles(400);
    note("reassembly buffer full, draining");
    sink.mark();
    sink.mode = sink.READY_ALWAYS;
    waited = 0;
    while (sink.packets < SLOTS && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (sink.packets < SLOTS) begin
      model::fail($sformatf("drain gave %0d of %0d fragments", sink.packets, SLOTS));
    end
    ratio = real'(sink.beats) / real'(sink.last_beat - sink.first_beat + 1);
    $display("FIGURE beats_per_cycle %0.3f", ratio);
    drain(4000);
    finish_run(1'b0, 1'b1);
  endtask

  // minimum fragments on every lane at a quarter of the core rate
  task automatic test_stress();
    real ratio;
    int tolerance;
    longint target;
    watchdog_ns = 45000.0;
    if (part_name != "" && part_name != "skew") begin
      model::fail($sformatf("unknown stress part %0s", part_name));
    end
    wait_ready();
    configure(0, 63);
    align(3);
    gen_backlog = 3;
    fresh_base = 128;
    next_fresh = 128;

    // measure with one frame of a flow in flight at a time
    if (part_name == "") begin
      gen_open = 1;
      sink.mark();
      traffic_on(0, 127, 1, MIN_LENGTH, MIN_LENGTH);
      while (generated < 2000) begin
        #2000.0;
        note($sformatf("stress: %0d fragments offered, %0d packets out", generated, sink.packets));
      end
      traffic_off();
      drain(4000);

      // The first packets leave an empty pipeline and the later ones a loaded one, so the
      // spacing is taken from the quarter point on, once the latency has settled.
      ratio = sink.start_spacing(0.25);
      note($sformatf("stress: offered one fragment every %0.3f core cycles, first to last out %0.3f",
                     model::offered_spacing(0, model::next_fragment - 1, core_period_ns),
                     sink.start_spacing(0.0)));
      $display("FIGURE cycles_per_fragment %0.3f", ratio);
    end

    // Each port's late lane is the slower clock, so compensation SKIPs land on the early
    // lane and never add to the skew. Port 1 sits one symbol below the tolerance and takes
    // random SKIPs on its late lane, which bring it to the tolerance. Two frames of a flow
    // may now be in flight, so a fragment of the next frame can arrive first and wait.
    tolerance = EB_DEPTH - 4;
    note($sformatf("stress: skew at the tolerance of %0d symbols, poisoned fragments mixed in",
                   tolerance));
    gen_open = 2;
    port0.skew = '{0, tolerance};
    port0.skip_per_10k = '{30, 0};
    port1.skew = '{tolerance - 1, 0};
    port1.skip_per_10k = '{30, 0};
    gen_poison_percent = 2;
    target = generated + 4000;
    traffic_on(0, 127, 1, MIN_LENGTH, MIN_LENGTH);
    while (generated < target) begin
      #2000.0;
      note($sformatf("stress: %0d fragments offered, %0d packets out", generated, sink.packets));
    end
    traffic_off();
    drain(4000);
    finish_run(1'b0, 1'b1);
  endtask

  // links up with IDLE and SKIP only
  task automatic test_idle();
    logic [31:0] status;
    watchdog_ns = 12000.0;
    wait_ready();
    configure(16, 63);
    align(3);
    port0.skip_per_10k = '{40, 40};
    port1.skip_per_10k = '{40, 40};
    port0.gap_per_10k = '{20, 20};
    port1.gap_per_10k = '{20, 20};
    core_cycles(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #3000.0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b111) begin
      model::fail($sformatf("STATUS %h after idle, expected ready and both ports aligned", status));
    end
    if (sink.packets != 0) begin
      model::fail($sformatf("%0d packets out of an idle link", sink.packets));
    end
    finish_run(1'b0, 1'b1);
  endtask

  // fragment 1 of flow 7 on port 0, overlapped by fragment 0 on port 1
  task automatic overlap_case(int offset, int drop);
    rse_frame fr;
    int lengths[$];
    lengths = '{48, 240};
    wait_port_quiet(0);
    wait_port_quiet(1);
    fr = traffic::frame_of(7, traffic::random_layout(48), lengths);
    if (drop == 1) begin
      fr.frags[0].sync_flip[3] = 4'b0100;
    end
    if (drop == 2) begin
      fr.frags[1].sync_flip[13] = 4'b0001;
    end
    send_fragment(fr.frags[1], 0, (drop == 2) ? FATE_LOST : FATE_DELIVER,
                  (drop == 2) ? "poison" : "");
    port1.send_idle(offset);
    send_fragment(fr.frags[0], 1, (drop == 1) ? FATE_LOST : FATE_DELIVER,
                  (drop == 1) ? "poison" : "");
    note($sformatf("overlap: flow 7 frame %0d, fragment 0 %0d symbols late, drop %0d", fr.seq,
                   offset, drop));
    if (drop != 0) begin
      fr = traffic::frame_of(7, traffic::random_layout(48), lengths);
      send_frame(fr, 0);
      drain(12000);
    end else begin
      drain(3000);
    end
  endtask

  // a short first fragment at the longest header, then fragment 1 in the next slot
  task automatic short_first_case(int offset, bit single);
    layout_t layout;
    rse_frame fr;
    rse_frame next;
    int lengths[$];
    wait_port_quiet(0);
    wait_port_quiet(1);
    layout.kind = KIND_IPV4;
    layout.vlan = 1'b1;
    layout.proto = traffic::range(0, 1) ? 6 : 17;
    if (!single) begin
      layout.ihl = 15;
      lengths = '{96, 48};
      fr = traffic::frame_of(9, layout, lengths);
      send_fragment(fr.frags[0], 0);
      port1.send_idle(offset);
      send_fragment(fr.frags[1], 1);
    end else begin
      layout.ihl = 10;
      lengths = '{64};
      fr = traffic::frame_of(10, layout, lengths);
      next = single_frame(10, 48);
      send_fragment(fr.frags[0], 0);
      port1.send_idle(offset);
      send_fragment(next.frags[0], 1);
    end
    note($sformatf("short first fragment, single %0d, offset %0d", single, offset));
    drain(3000);
  endtask

  // two flows on one ring, fragments interleaved over both ports
  task automatic shared_ring_case();
    rse_frame a;
    rse_frame b;
    int ring;
    ring = traffic::range(0, 3);
    a = traffic::frame_on_ring(20, ring, 3, MIN_LENGTH, MAX_LENGTH);
    b = traffic::frame_on_ring(21, ring, 3, MIN_LENGTH, MAX_LENGTH);
    for (int i = 0; i < 3; i++) begin
      send_fragment(a.frags[i], i % 2);
      send_fragment(b.frags[i], (i + 1) % 2);
    end
    note($sformatf("flows 20 and 21 share ring %0d", ring));
    drain(4000);
  endtask

  // a copy of a held fragment is a duplicate
  task automatic duplicate_case(int flow);
    rse_frame fr;
    rse_fragment copy;
    int lengths[$];
    lengths = '{48, 64, 80};
    fr = traffic::frame_of(flow, traffic::random_layout(48), lengths);
    copy = traffic::copy_of(fr.frags[1]);
    send_fragment(fr.frags[1], 0);
    send_fragment(copy, 1, FATE_LOST, "duplicate");
    send_fragment(fr.frags[2], 0);
    wait_port_quiet(0);
    wait_port_quiet(1);
    core_cycles(200);
    send_fragment(fr.frags[0], 1);
    note("duplicate of a held fragment sent");
    drain(3000);
  endtask

  // Frames one and two ahead of the current one wait for it, and a copy of the one ahead is
  // a duplicate. The frame two ahead is parked until the current frame ends.
  task automatic frames_ahead_case();
    rse_frame current;
    rse_frame next;
    rse_frame later;
    rse_fragment copy;
    int lengths[$];
    int flow;
    flow = fresh_flow();
    start_flow(flow);
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    current = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    next = single_frame(flow, MIN_LENGTH);
    later = single_frame(flow, MIN_LENGTH);
    copy = traffic::copy_of(next.frags[0]);
    send_fragment(current.frags[1], 0);
    send_fragment(later.frags[0], 0);
    send_fragment(next.frags[0], 0);
    send_fragment(copy, 0, FATE_LOST, "duplicate");
    send_fragment(current.frags[0], 0);
    note($sformatf("flow %0d: frames %0d and %0d sent ahead of frame %0d", flow, next.seq,
                   later.seq, current.seq));
    drain(3000);
    expect_counter(EV_DROP_DUPLICATE, "copy of a fragment one frame ahead");
  endtask

  // a fragment placed by the sequence window of its flow
  function automatic void send_in_window(rse_fragment fg, int port);
    fate_t fate;
    fate = model::window_fate(fg);
    send_fragment(fg, port, fate, (fate == FATE_DELIVER) ? "" : "duplicate");
  endfunction

  // A flow held open by a lost fragment while its sender runs 16 frames on. The frames 1 to 7
  // ahead wait, the frames from 8 ahead on are dropped, the one 16 ahead included, and ageing
  // then abandons the open frame and lets the waiting ones out in order.
  task automatic jump_ahead_case(int flow);
    rse_frame first;
    rse_frame open;
    rse_frame later[$];
    rse_fragment bad;
    logic [BEAT_BITS-1:0] header;
    int bit_index;
    int lengths[$];
    int waited;
    realtime t_sent;
    write_age(8);

    // send one frame, then a frame whose fragment 1 has a bad header
    first = single_frame(flow, MIN_LENGTH);
    send_in_window(first.frags[0], 0);
    wait_out(first.frags[0], 2000);
    lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
    open = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    send_in_window(open.frags[0], 0);
    wait_out(open.frags[0], 2000);
    bad = open.frags[1];
    header = bad.link_beats[0];
    bit_index = HDR_CHECK_LSB + traffic::range(0, 7);
    header[bit_index] = !header[bit_index];
    bad.link_beats[0] = header;
    send_fragment(bad, 0, FATE_LOST, "bad_header");
    needs_marker[0] = 1'b1;
    send_in_window(open.frags[2], 0);

    // run 16 frames on, the last with three fragments like the open one
    for (int k = 1; k <= 16; k++) begin
      if (k < 16) begin
        later.push_back(single_frame(flow, MIN_LENGTH));
      end else begin
        later.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
      end
      foreach (later[k - 1].frags[i]) begin
        send_in_window(later[k - 1].frags[i], 0);
      end
    end
    wait_port_quiet(0);
    t_sent = $realtime;
    note($sformatf("flow %0d: frame %0d open without fragment 1, frames %0d to %0d sent, sequence %0d again last",
                   flow, open.seq, later[0].seq, later[15].seq, later[15].seq % 16));

    // wait for the error record and the frames parked behind it
    waited = 0;
    while (!later[6].frags[0].out && waited < 6000) begin
      core_cycles(16);
      waited += 16;
    end
    for (int k = 0; k < 7; k++) begin
      if (!later[k].frags[0].out) begin
        model::fail($sformatf("%0s, parked %0d frames ahead, not out %0d cycles after the last frame was sent",
                       model::describe(later[k].frags[0]), k + 1, waited));
      end
    end
    if (sink.error_end[flow] < t_sent) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, open.seq));
    end
    drain(4000);
    expect_counter(EV_DROP_AGED, "fragment 2 of the abandoned frame");
    expect_counter(EV_DROP_DUPLICATE, "fragments of frames 8 to 16 ahead");
    model::retire(flow);
    write_age(2);
  endtask

  // A copy of a delivered fragment that reaches the idle record three frames later is a
  // duplicate, and the record goes on expecting the next frame.
  task automatic late_copy_case(int flow);
    rse_frame frames[$];
    rse_frame next;
    rse_fragment copy;
    for (int k = 0; k < 3; k++) begin
      frames.push_back(single_frame(flow, MIN_LENGTH));
      send_in_window(frames[k].frags[0], 0);
      wait_out(frames[k].frags[0], 2000);
    end
    copy = traffic::copy_of(frames[0].frags[0]);
    send_in_window(copy, 0);
    next = single_frame(flow, MIN_LENGTH);
    send_in_window(next.frags[0], 0);
    note($sformatf("flow %0d: copy of frame %0d sent after frame %0d, then frame %0d", flow,
                   frames[0].seq, frames[2].seq, next.seq));
    wait_out(next.frags[0], 600);
    expect_counter(EV_DROP_DUPLICATE, "copy of a fragment three frames back");
  endtask

  // A frame that lost fragment 1 is abandoned, and that fragment arrives after three more
  // frames. It must not move the idle record back, so the frame behind it comes out at once.
  task automatic late_fragment_case(int flow);
    rse_frame old;
    rse_frame frames[$];
    rse_frame next;
    rse_fragment late;
    int lengths[$];
    int waited;
    start_flow(flow);
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    old = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    model::offer(old.frags[1], FATE_LOST, "not_sent");
    send_in_window(old.frags[0], 0);
    wait_out(old.frags[0], 2000);
    waited = 0;
    while (sink.error_end[flow] < 0.0 && waited < 3000) begin
      core_cycles(16);
      waited += 16;
    end
    if (sink.error_end[flow] < 0.0) begin
      model::fail($sformatf("flow %0d: frame %0d not abandoned", flow, old.seq));
    end
    for (int k = 0; k < 3; k++) begin
      frames.push_back(single_frame(flow, MIN_LENGTH));
      send_in_window(frames[k].frags[0], 0);
      wait_out(frames[k].frags[0], 2000);
    end
    late = traffic::copy_of(old.frags[1]);
    send_in_window(late, 0);
    next = single_frame(flow, MIN_LENGTH);
    send_in_window(next.frags[0], 0);
    note($sformatf("flow %0d: fragment 1 of frame %0d sent after frame %0d, then frame %0d", flow,
                   old.seq, frames[2].seq, next.seq));
    wait_out(next.frags[0], 600);
    expect_counter(EV_DROP_DUPLICATE, "late fragment of an abandoned frame");
  endtask

  // A flow held open by a lost fragment, with frames 1 to 7 ahead parked, runs 23 frames on.
  // From the jump on, the block takes no fragment that reaches it: not those of frames 17 to
  // 23 ahead, which carry the sequence numbers of parked frames, nor fragment 1 of frame 20
  // ahead, sent once ageing has made frame 4 ahead current without its own fragment 1. The
  // frames parked before the jump come out in order.
  task automatic overrun_case();
    rse_frame open;
    rse_frame later[$];
    int lengths[$];
    int flow;
    int waited;
    flow = fresh_flow();
    start_flow(flow);
    write_age(4);

    // build the open frame and 23 frames on, with two fragments in frames 4 and 20 ahead
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    open = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    model::offer(open.frags[1], FATE_LOST, "not_sent");
    for (int k = 1; k <= 23; k++) begin
      if (k == 4 || k == 20) begin
        later.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
      end else begin
        later.push_back(single_frame(flow, MIN_LENGTH));
      end
    end
    model::offer(later[3].frags[1], FATE_LOST, "not_sent");

    // send fragment 0 of every frame
    send_in_window(open.frags[0], 0);
    wait_out(open.frags[0], 2000);
    foreach (later[k]) begin
      send_in_window(later[k].frags[0], 0);
    end
    wait_port_quiet(0);
    note($sformatf("flow %0d: frame %0d open without fragment 1, frames %0d to %0d sent", flow,
                   open.seq, later[0].seq, later[22].seq));

    // wait for ageing to make frame 4 ahead current
    waited = 0;
    while (!later[3].frags[0].out && waited < 4000) begin
      core_cycles(16);
      waited += 16;
    end
    if (!later[3].frags[0].out) begin
      model::fail($sformatf("%0s, parked 4 frames ahead, not out %0d cycles after the last frame was sent",
                     model::describe(later[3].frags[0]), waited));
    end

    // offer the fragment that frame 4 ahead lacks, from frame 20 ahead
    send_in_window(later[19].frags[1], 0);
    note($sformatf("flow %0d: fragment 1 of frame %0d sent while frame %0d waits for its own",
                   flow, later[19].seq, later[3].seq));
    drain(4000);
    expect_counter(EV_DROP_DUPLICATE, "fragments of frames 8 to 23 ahead");
    write_age(2);
  endtask

  // An idle record whose newest frame takes every sequence number in turn drops a copy of
  // that frame and a copy of one 1 to 7 frames older, then takes the next frame. On an idle
  // record no copy directly follows the newest frame, so neither copy may set the overrun bit.
  task automatic idle_copies_case();
    rse_frame frames[$];
    int flow;
    int back;
    flow = fresh_flow();
    start_flow(flow);
    frames.push_back(model::flows[flow].frames[0]);
    for (int k = 1; k <= 23; k++) begin
      frames.push_back(single_frame(flow, MIN_LENGTH));
      send_in_window(frames[k].frags[0], 0);
      wait_out(frames[k].frags[0], 600);
      send_in_window(traffic::copy_of(frames[k].frags[0]), 0);
      back = 1 + k % 7;
      if (back <= k) begin
        send_in_window(traffic::copy_of(frames[k - back].frags[0]), 0);
      end
    end
    frames.push_back(single_frame(flow, MIN_LENGTH));
    send_in_window(frames[24].frags[0], 0);
    wait_out(frames[24].frags[0], 600);
    note($sformatf("flow %0d: copies sent behind frames %0d to %0d", flow, frames[1].seq,
                   frames[23].seq));
    expect_counter(EV_DROP_DUPLICATE, "copies on an idle record");
  endtask

  // Sixteen open flows, whose newest frames take the 16 sequence numbers, each see a start 8
  // frames ahead of the current one and 7 past the newest, which a copy from 8 frames back
  // also is. It is dropped as a copy, the frame 2 ahead then parks, and both frames ahead
  // go out once ageing has abandoned the open frame. The first frames of each flow are never
  // sent, so its first header sets the sequence number.
  task automatic jump_window_case();
    rse_frame open[16];
    rse_frame ahead[16];
    rse_frame probe[16];
    rse_frame jump[16];
    rse_frame skipped;
    int flows[16];
    int lengths[$];
    int waited;
    bit all_out;
    write_age(4);
    lengths = '{MIN_LENGTH, MIN_LENGTH};

    // open each flow on its first fragment, so that its newest frame will be j
    for (int j = 0; j < 16; j++) begin
      flows[j] = fresh_flow();
      for (int k = 0; k < (j + 15) % 16; k++) begin
        skipped = single_frame(flows[j], MIN_LENGTH);
        model::offer(skipped.frags[0], FATE_LOST, "not_sent");
      end
      open[j] = traffic::frame_of(flows[j], traffic::random_layout(MIN_LENGTH), lengths);
      model::offer(open[j].frags[1], FATE_LOST, "not_sent");
      send_fragment(open[j].frags[0], j % 2);
    end
    for (int j = 0; j < 16; j++) begin
      wait_out(open[j].frags[0], 2000);
    end

    // Park frame 1 ahead, send frame 8 ahead, then frame 2 ahead. Frame 8 ahead is 1 to 7
    // past the newest frame, so it sets overrun and frame 2 ahead is dropped.
    for (int j = 0; j < 16; j++) begin
      ahead[j] = single_frame(flows[j], MIN_LENGTH);
      probe[j] = single_frame(flows[j], MIN_LENGTH);
      for (int k = 3; k < 8; k++) begin
        skipped = single_frame(flows[j], MIN_LENGTH);
        model::offer(skipped.frags[0], FATE_LOST, "not_sent");
      end
      jump[j] = single_frame(flows[j], MIN_LENGTH);
      send_in_window(ahead[j].frags[0], j % 2);
      send_in_window(jump[j].frags[0], j % 2);
      send_in_window(probe[j].frags[0], j % 2);
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    note($sformatf("flows %0d to %0d: starts 7 past newest frames 0 to 15 sent", flows[0],
                   flows[15]));

    // wait for the frames parked 1 ahead
    waited = 0;
    all_out = 1'b0;
    while (!all_out && waited < 4000) begin
      core_cycles(16);
      waited += 16;
      all_out = 1'b1;
      foreach (ahead[j]) begin
        all_out &= ahead[j].frags[0].out;
      end
    end
    foreach (ahead[j]) begin
      if (!ahead[j].frags[0].out) begin
        model::fail($sformatf("%0s, parked, not out %0d cycles after the starts 8 ahead",
                       model::describe(ahead[j].frags[0]), waited));
      end
      if (probe[j].frags[0].out) begin
        model::fail($sformatf("%0s came out after a run past the window",
                       model::describe(probe[j].frags[0])));
      end
    end
    drain(2000);
    expect_counter(EV_DROP_DUPLICATE, "starts 8 frames ahead and 7 past the newest frame");
    write_age(2);
  endtask

  // a fragment whose header check is wrong, which the port drops before a marker pair
  function automatic void send_bad_header(rse_fragment fg, int port);
    logic [BEAT_BITS-1:0] header;
    int bit_index;
    header = fg.link_beats[0];
    bit_index = HDR_CHECK_LSB + traffic::range(0, 7);
    header[bit_index] = !header[bit_index];
    fg.link_beats[0] = header;
    send_fragment(fg, port, FATE_LOST, "bad_header");
    needs_marker[port] = 1'b1;
  endfunction

  // A flow loses frame 1 and fragment 1 of frame 3, parks frames 2 to 8 and runs on to frame
  // 23. Frame 9 follows the newest frame 8 ahead of the current one, so every fragment from
  // there on is dropped, also fragment 1 of frame 19, which has the sequence number of the
  // parked frame 3. Frame 3 ends in an error record and frames 4 to 8 go out whole.
  task automatic overrun_wrap_case();
    rse_frame frames[$];
    int lengths[$];
    int flow;
    int waited;
    realtime t_sent;
    flow = fresh_flow();
    start_flow(flow);
    write_age(16);

    // build frames 1 to 23, with two fragments in frames 3 and 19
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    frames.push_back(model::flows[flow].frames[0]);
    for (int k = 1; k <= 23; k++) begin
      if (k == 3 || k == 19) begin
        frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
      end else begin
        frames.push_back(single_frame(flow, MIN_LENGTH));
      end
    end

    // send them back to back, frame 1 and fragment 1 of frame 3 with a wrong header check
    t_sent = $realtime;
    send_bad_header(frames[1].frags[0], 0);
    for (int k = 2; k <= 23; k++) begin
      foreach (frames[k].frags[i]) begin
        if (k == 3 && i == 1) begin
          send_bad_header(frames[k].frags[i], 0);
        end else begin
          send_in_window(frames[k].frags[i], 0);
        end
      end
    end
    wait_port_quiet(0);
    note($sformatf("flow %0d: frames %0d to %0d sent without frame %0d, sequence %0d again at frame %0d",
                   flow, frames[2].seq, frames[23].seq, frames[1].seq, frames[19].seq % 16,
                   frames[19].seq));

    // wait for ageing to close frames 1 and 3 and let frames 4 to 8 out
    waited = 0;
    while (!frames[8].frags[0].out && waited < 16000) begin
      core_cycles(16);
      waited += 16;
    end
    for (int k = 4; k <= 8; k++) begin
      if (!frames[k].frags[0].out) begin
        model::fail($sformatf("%0s, parked behind lost frames, not out %0d cycles after the last frame was sent",
                       model::describe(frames[k].frags[0]), waited));
      end
    end
    if (sink.error_end[flow] < t_sent) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, frames[3].seq));
    end
    drain(2000);
    expect_counter(EV_DROP_DUPLICATE, "fragments of frames 9 to 23");
    model::retire(flow);
    write_age(2);
  endtask

  // A copy of frame 0 arrives while frame 2 waits for its last fragment and frames 3 to 9 are
  // parked. The copy is a duplicate, the last fragment completes frame 2, and frames 3 to 9
  // follow at once.
  task automatic copy_beside_parked_case();
    rse_frame frames[$];
    int lengths[$];
    int flow;
    flow = fresh_flow();
    start_flow(flow);
    write_age(8);
    frames.push_back(model::flows[flow].frames[0]);
    frames.push_back(single_frame(flow, MIN_LENGTH));
    send_in_window(frames[1].frags[0], 0);
    wait_out(frames[1].frags[0], 2000);

    // send fragment 0 of frame 2, then frames 3 to 9
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
    send_in_window(frames[2].frags[0], 0);
    wait_out(frames[2].frags[0], 2000);
    for (int k = 3; k <= 9; k++) begin
      frames.push_back(single_frame(flow, MIN_LENGTH));
      send_in_window(frames[k].frags[0], 0);
    end

    // Send the copy, then the last fragment of frame 2. The copy is nine frames behind the
    // newest frame that the sender started, so it reads as a run past the window: it sets
    // overrun, the last fragment of frame 2 is dropped and ageing closes frame 2.
    send_in_window(traffic::copy_of(frames[0].frags[0]), 0);
    send_in_window(frames[2].frags[1], 0);
    note($sformatf("flow %0d: copy of frame %0d sent while frames %0d to %0d are parked", flow,
                   frames[0].seq, frames[3].seq, frames[9].seq));
    wait_out(frames[9].frags[0], 6000);
    expect_counter(EV_DROP_DUPLICATE, "copy of frame 0 beside parked frames");
    write_age(2);
  endtask

  // Frame 1 waits for fragment 0 and frame 2 is parked when ENABLE goes low and high again,
  // so fragment 1 of frame 2 sets overrun. Once ageing has closed both frames the overrun
  // ends, and fragment 0 of frame 1 then arrives late. It must be dropped, and frame 3
  // must be taken at once.
  task automatic late_after_overrun_case();
    rse_frame frames[$];
    int lengths[$];
    int flow;
    int waited;
    realtime t_sent;
    flow = fresh_flow();
    start_flow(flow);
    write_age(8);
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    frames.push_back(model::flows[flow].frames[0]);
    for (int k = 1; k <= 2; k++) begin
      frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
    end
    frames.push_back(single_frame(flow, MIN_LENGTH));

    // Hold frame 1 open and park frame 2, then discard a copy of frame 2's first fragment
    // with ENABLE low. Only the flow of a discarded header loses its next fresh start.
    frames[1].frags[0].fate = FATE_LOST;
    send_in_window(frames[1].frags[1], 0);
    send_in_window(frames[2].frags[0], 0);
    wait_port_quiet(0);
    core_cycles(50);
    write_enable(1'b0);
    send_fragment(traffic::copy_of(frames[2].frags[0]), 0, FATE_LOST, "disabled");
    wait_port_quiet(0);
    core_cycles(20);
    write_enable(1'b1);
    t_sent = $realtime;
    send_in_window(frames[2].frags[1], 0);

    // wait for ageing to close frame 1 and frame 2
    waited = 0;
    while (sink.error_end[flow] < t_sent && waited < 12000) begin
      core_cycles(16);
      waited += 16;
    end
    if (sink.error_end[flow] < t_sent) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, frames[2].seq));
    end

    // send the late fragment, then frame 3
    send_in_window(frames[1].frags[0], 0);
    send_in_window(frames[3].frags[0], 0);
    note($sformatf("flow %0d: fragment 0 of frame %0d sent after an overrun ended, then frame %0d",
                   flow, frames[1].seq, frames[3].seq));
    wait_out(frames[3].frags[0], 600);
    expect_counter(EV_DROP_DUPLICATE, "late fragment after an overrun");
    model::retire(flow);
    write_age(2);
  endtask

  // position of a fragment's payload among the packets the sink kept, or -1
  function automatic int kept_position(rse_fragment fg);
    foreach (sink.kept[n]) begin
      rse_packet p;
      bit same;
      p = sink.kept[n];
      same = (p.data.size() == fg.payload.size());
      for (int b = 0; b < fg.payload.size() && same; b++) begin
        logic [15:0] keep;
        logic [BEAT_BITS-1:0] mask;
        keep = model::keep_of(fg.length, b, fg.payload.size());
        for (int k = 0; k < 16; k++) begin
          mask[8*k +: 8] = {8{keep[k]}};
        end
        same = ((p.data[b] & mask) === (fg.payload[b] & mask));
      end
      if (same) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Once a case has failed, let the block end what is left of its flow either way, so that
  // the checks later in the run do not report the same fault again.
  function automatic void leave_open(int flow, int fragments);
    rse_flow fs;
    int events[$];
    fs = model::flows[flow];
    for (int i = fs.current; i < fs.frames.size(); i++) begin
      foreach (fs.frames[i].frags[j]) begin
        if (fs.frames[i].frags[j].fate == FATE_DELIVER && !fs.frames[i].frags[j].out) begin
          fs.frames[i].frags[j].fate = FATE_MAYBE;
        end
      end
    end
    events = '{EV_FRAG_OUT, EV_FRAME_OUT, EV_DROP_AGED, EV_DROP_DUPLICATE, EV_FRAME_ERROR};
    foreach (events[n]) begin
      model::expect_event(events[n], -fragments, fragments);
    end
    model::retire(flow);
  endfunction

  // Frame 1 of a flow loses fragment 1 on the link and holds fragment 2, and frames 2 to 8
  // park. Frame 9 is lost on the link too, or frames 9 to 16 with lost_run set. Frame 17 has
  // the sequence number of frame 1, and no fragment of it may complete frame 1. Frames 10 to
  // 17 are dropped, ageing closes frame 1 with an error record, and frames 2 to 8 go out.
  task automatic link_loss_case(bit lost_run);
    rse_frame frames[$];
    int lengths[$];
    int flow;
    int failures;
    int fragments;
    int waited;
    int first;
    int parked;
    int position;
    realtime t_open;
    flow = fresh_flow();
    start_flow(flow);
    write_age(8);
    failures = model::failures;

    // build frames 1 to 17, with three fragments in frames 1 and 17
    frames.push_back(model::flows[flow].frames[0]);
    for (int k = 1; k <= 17; k++) begin
      if (k == 1) begin
        lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
        frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
      end else if (k == 17) begin
        lengths = '{64, 192, MIN_LENGTH};
        frames.push_back(traffic::frame_of(flow, traffic::random_layout(64), lengths));
      end else begin
        frames.push_back(single_frame(flow, MIN_LENGTH));
      end
    end
    sink.kept.delete();
    sink.keep_tid = flow;

    // open frame 1, lose its fragment 1 and hold fragment 2, then park frames 2 to 8
    send_in_window(frames[1].frags[0], 0);
    wait_out(frames[1].frags[0], 2000);
    t_open = $realtime;
    send_bad_header(frames[1].frags[1], 0);
    send_in_window(frames[1].frags[2], 0);
    for (int k = 2; k <= 8; k++) begin
      send_in_window(frames[k].frags[0], 0);
    end

    // lose frame 9 or frames 9 to 16 on the link, and send frame 17 after them
    for (int k = 9; k <= 16; k++) begin
      if (k == 9 || lost_run) begin
        send_bad_header(frames[k].frags[0], 0);
      end else begin
        send_fragment(frames[k].frags[0], 0, FATE_LOST, "duplicate");
      end
    end
    foreach (frames[17].frags[i]) begin
      send_fragment(frames[17].frags[i], 0, FATE_LOST, "duplicate");
    end
    wait_port_quiet(0);
    note($sformatf("flow %0d: frame %0d open without fragment 1, frames %0d to %0d parked, %0s lost on the link, frame %0d sent with sequence %0d",
                   flow, frames[1].seq, frames[2].seq, frames[8].seq,
                   lost_run ? "frames 9 to 16" : "frame 9", frames[17].seq, frames[17].seq % 16));

    // wait for the last parked frame
    waited = 0;
    while (kept_position(frames[8].frags[0]) < 0 && waited < 6000) begin
      core_cycles(16);
      waited += 16;
    end

    // check that frame 17 stayed out of frame 1
    first = kept_position(frames[1].frags[0]);
    parked = kept_position(frames[2].frags[0]);
    foreach (frames[17].frags[i]) begin
      position = kept_position(frames[17].frags[i]);
      if (position > first && (parked < 0 || position < parked)) begin
        model::fail($sformatf("%0s came out as packet %0d of frame %0d",
                       model::describe(frames[17].frags[i]), position - first + 1, frames[1].seq));
      end else if (position >= 0) begin
        model::fail($sformatf("%0s came out, but a frame 16 on must be dropped",
                       model::describe(frames[17].frags[i])));
      end
    end

    // check the error record and the parked frames
    if (sink.error_end[flow] < t_open) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, frames[1].seq));
    end
    for (int k = 2; k <= 8; k++) begin
      if (kept_position(frames[k].frags[0]) < 0) begin
        model::fail($sformatf("%0s, parked behind frame %0d, not out %0d cycles after frame %0d was sent",
                       model::describe(frames[k].frags[0]), frames[1].seq, waited, frames[17].seq));
      end
    end
    sink.keep_tid = -1;

    // count the drops, or leave the flow to the block once the case has failed
    if (model::failures == failures) begin
      drain(2000);
      expect_counter(EV_DROP_AGED, "fragment 2 of the abandoned frame");
      expect_counter(EV_DROP_DUPLICATE, "fragments of frames 10 to 17");
      note($sformatf("flow %0d: frame %0d closed by ageing, frames %0d to %0d out",
                     flow, frames[1].seq, frames[2].seq, frames[8].seq));
      model::retire(flow);
    end else begin
      fragments = 0;
      foreach (frames[k]) begin
        fragments += frames[k].frags.size();
      end
      leave_open(flow, fragments);
    end
    write_age(2);
  endtask

  // Frame 1 of a flow sends fragment 0, loses fragment 1 on the link and holds fragment 2.
  // With parked set, frame 2 parks fragment 0 and loses fragment 1. The 15 frames after the
  // last open frame are lost on the link too, and the frame 16 after it follows. None of its
  // fragments may join the open frame of its sequence number, and ageing closes the open
  // frames with error records.
  task automatic long_loss_case(int flow, int port, bit parked);
    rse_frame frames[$];
    int lengths[$];
    int failures;
    int fragments;
    int waited;
    int last_open;
    int target;
    int position;
    realtime t_open;
    realtime t_parked;
    write_age(8);
    failures = model::failures;
    last_open = parked ? 2 : 1;
    target = last_open + 16;

    // build frame 0, the open frames, the lost frames and the frame 16 on
    frames.push_back(single_frame(flow, MIN_LENGTH));
    for (int k = 1; k <= target; k++) begin
      if (k == 1) begin
        lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
      end else if (k == last_open || k == target) begin
        lengths = parked ? '{MIN_LENGTH, MIN_LENGTH} : '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
      end else begin
        lengths = '{MIN_LENGTH};
      end
      frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
    end
    sink.kept.delete();
    sink.keep_tid = flow;

    // deliver frame 0 and fragment 0 of frame 1
    send_fragment(frames[0].frags[0], port);
    wait_out(frames[0].frags[0], 2000);
    send_in_window(frames[1].frags[0], port);
    wait_out(frames[1].frags[0], 2000);
    t_open = $realtime;

    // lose fragment 1 of the open frames and every frame up to the one 16 on
    send_bad_header(frames[1].frags[1], port);
    send_in_window(frames[1].frags[2], port);
    if (parked) begin
      send_in_window(frames[2].frags[0], port);
      send_bad_header(frames[2].frags[1], port);
    end
    for (int k = last_open + 1; k < target; k++) begin
      send_bad_header(frames[k].frags[0], port);
    end
    foreach (frames[target].frags[i]) begin
      send_fragment(frames[target].frags[i], port, FATE_LOST, "duplicate");
    end
    wait_port_quiet(port);
    note($sformatf("flow %0d: frames %0d to %0d open, frames %0d to %0d lost on port %0d, frame %0d sent with sequence %0d",
                   flow, frames[1].seq, frames[last_open].seq, frames[last_open + 1].seq,
                   frames[target - 1].seq, port, frames[target].seq, frames[target].seq % 16));

    // wait for ageing to close the open frames
    waited = 0;
    while (sink.error_end[flow] < t_open && waited < 8000) begin
      core_cycles(16);
      waited += 16;
    end
    if (parked) begin
      while (!frames[2].frags[0].out && waited < 8000) begin
        core_cycles(16);
        waited += 16;
      end
      t_parked = $realtime;
      while (sink.error_end[flow] < t_parked && waited < 12000) begin
        core_cycles(16);
        waited += 16;
      end
    end

    // check that no fragment of the frame 16 on came out
    foreach (frames[target].frags[i]) begin
      position = kept_position(frames[target].frags[i]);
      if (position >= 0) begin
        model::fail($sformatf("%0s came out as packet %0d of flow %0d, but a frame 16 on must be dropped",
                       model::describe(frames[target].frags[i]), position + 1, flow));
      end
    end
    if (sink.error_end[flow] < t_open) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, frames[1].seq));
    end
    if (parked && (!frames[2].frags[0].out || sink.error_end[flow] < t_parked)) begin
      model::fail($sformatf("flow %0d: parked frame %0d not closed by ageing", flow, frames[2].seq));
    end
    sink.keep_tid = -1;

    // count the drops, or leave the flow to the block once the case has failed
    if (model::failures == failures) begin
      drain(2000);
      expect_counter(EV_DROP_AGED, "fragment 2 of the abandoned frame");
      expect_counter(EV_DROP_DUPLICATE, "fragments of the frame 16 on");
      note($sformatf("flow %0d: frame %0d dropped, %0d open frames closed by ageing", flow,
                     frames[target].seq, last_open));
      model::retire(flow);
    end else begin
      fragments = 0;
      foreach (frames[k]) begin
        fragments += frames[k].frags.size();
      end
      leave_open(flow, fragments);
    end
    write_age(2);
  endtask

  // Four flows lose nothing while the ports discard two long fragments of other flows, about
  // 22 units. Each flow has frame 1 open after fragment 0 and frame 2 parked when the last
  // fragment of frame 1 arrives. That loss cannot hold a run of 15 frames past the window,
  // so the fragment is placed, and it and frames 2 to 4 come out in order.
  task automatic short_loss_case(int flows[4]);
    rse_frame frames[4][$];
    rse_frame other;
    rse_fragment pending[$];
    int lengths[$];
    int failures;
    int waited;
    int discard_port;
    bit all_out;
    write_age(16);
    failures = model::failures;
    for (int j = 0; j < 4; j++) begin
      discard_port = j % 2;

      // deliver frame 0 and fragment 0 of frame 1
      frames[j].push_back(single_frame(flows[j], traffic::range(MIN_LENGTH, 64)));
      lengths = '{16 * traffic::range(3, 4), traffic::range(MIN_LENGTH, 64)};
      frames[j].push_back(traffic::frame_of(flows[j], traffic::random_layout(lengths[0]), lengths));
      for (int k = 2; k <= 4; k++) begin
        frames[j].push_back(single_frame(flows[j], traffic::range(MIN_LENGTH, 64)));
      end
      send_fragment(frames[j][0].frags[0], 0);
      wait_out(frames[j][0].frags[0], 2000);
      send_fragment(frames[j][1].frags[0], 0);
      wait_out(frames[j][1].frags[0], 2000);

      // discard two long fragments of another flow, then park frame 2
      for (int i = 0; i < 2; i++) begin
        other = single_frame(fresh_flow(), traffic::range(224, 240));
        send_bad_header(other.frags[0], discard_port);
        model::retire(other.flow);
      end
      wait_port_quiet(discard_port);
      send_fragment(frames[j][2].frags[0], 1);
      wait_port_quiet(1);
      core_cycles(100);

      // send the last fragment of frame 1, then frames 3 and 4
      send_fragment(frames[j][1].frags[1], 0);
      send_fragment(frames[j][3].frags[0], 0);
      send_fragment(frames[j][4].frags[0], 0);
      pending = '{frames[j][1].frags[1], frames[j][2].frags[0], frames[j][3].frags[0],
                  frames[j][4].frags[0]};
      wait_port_quiet(0);

      // wait for all four
      waited = 0;
      all_out = 1'b0;
      while (!all_out && waited < 2000) begin
        core_cycles(8);
        waited += 8;
        all_out = 1'b1;
        foreach (pending[i]) begin
          all_out &= pending[i].out;
        end
      end
      foreach (pending[i]) begin
        if (!pending[i].out) begin
          model::fail($sformatf("%0s not out %0d cycles after it was sent, with nothing of its flow lost and two fragments discarded on port %0d",
                         model::describe(pending[i]), waited, discard_port));
        end
      end
      note($sformatf("flow %0d: discards on port %0d, frame %0d parked, %0d of 4 fragments out within %0d cycles",
                     flows[j], discard_port, frames[j][2].seq,
                     int'(pending[0].out) + int'(pending[1].out) + int'(pending[2].out) + int'(pending[3].out),
                     waited));
    end

    // leave the flows to the block once the case has failed
    for (int j = 0; j < 4; j++) begin
      if (model::failures == failures) begin
        model::retire(flows[j]);
      end else begin
        leave_open(flows[j], 2 * frames[j].size());
      end
    end
    write_age(2);
  endtask

  // A flow on port 1 holds frame 1 open after its fragment 0, with frame 2 parked, while lane
  // 0 alone is held in reset for 2 us on an idle port 0. That reset loses only the flushed
  // buffer and what the other lane pops while the port searches, far below the limit of a
  // start behind the newest frame. Port 0 then realigns, and fragment 1 of frame 1 and frame
  // 2 must come out in order with no error record.
  task automatic lane_loss_case();
    rse_frame frames[$];
    rse_fragment pending[$];
    int lengths[$];
    int flow;
    int failures;
    int waited;
    int position[$];
    bit all_out;
    realtime t_open;
    write_age(32);
    failures = model::failures;
    flow = fresh_flow();

    // build frame 0, frame 1 of two fragments and frame 2
    frames.push_back(single_frame(flow, MIN_LENGTH));
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    frames.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
    frames.push_back(single_frame(flow, MIN_LENGTH));
    sink.kept.delete();
    sink.keep_tid = flow;

    // deliver frame 0 and fragment 0 of frame 1, then park frame 2
    send_fragment(frames[0].frags[0], 1);
    wait_out(frames[0].frags[0], 2000);
    send_fragment(frames[1].frags[0], 1);
    wait_out(frames[1].frags[0], 2000);
    t_open = $realtime;
    send_fragment(frames[2].frags[0], 1);
    wait_port_quiet(1);
    core_cycles(100);

    // hold lane 0 in reset with port 0 idle, then realign port 0
    wait_port_quiet(0);
    reset_pulse(1'b0, 1'b0, LANES'(1), 2000.0);
    relink(1);
    note($sformatf("flow %0d: frame %0d open, frame %0d parked, lane 0 reset for 2000 ns and port 0 realigned",
                   flow, frames[1].seq, frames[2].seq));

    // send the last fragment of frame 1 and wait for it and frame 2
    send_fragment(frames[1].frags[1], 1);
    pending = '{frames[1].frags[1], frames[2].frags[0]};
    wait_port_quiet(1);
    waited = 0;
    all_out = 1'b0;
    while (!all_out && waited < 2000) begin
      core_cycles(8);
      waited += 8;
      all_out = pending[0].out && pending[1].out;
    end

    // check the order and that no error record came
    foreach (pending[i]) begin
      if (!pending[i].out) begin
        model::fail($sformatf("%0s not out %0d cycles after it was sent, after a reset of lane 0 alone on an idle port 0",
                       model::describe(pending[i]), waited));
      end
    end
    position = '{kept_position(frames[1].frags[0]), kept_position(frames[1].frags[1]),
                 kept_position(frames[2].frags[0])};
    if (all_out && !(position[0] >= 0 && position[0] < position[1] && position[1] < position[2])) begin
      model::fail($sformatf("flow %0d: fragments out as packets %0d, %0d and %0d, not in order",
                     flow, position[0], position[1], position[2]));
    end
    if (sink.error_end[flow] >= t_open) begin
      model::fail($sformatf("flow %0d: error record after a reset of lane 0 alone", flow));
    end
    sink.keep_tid = -1;
    note($sformatf("flow %0d: %0d of 2 fragments out within %0d cycles of the lane 0 reset",
                   flow, int'(pending[0].out) + int'(pending[1].out), waited));

    // leave the flow to the block once the case has failed
    if (model::failures == failures) begin
      model::retire(flow);
    end else begin
      leave_open(flow, 4);
    end
    write_age(2);
  endtask

  // a frame of count fragments of 48 to 96 bytes, all but the last a multiple of 16
  function automatic rse_frame short_frame(int flow, int count);
    layout_t layout;
    int lengths[$];
    layout = traffic::random_layout(MIN_LENGTH);
    traffic::random_lengths(count, traffic::header_bytes(layout), MIN_LENGTH, 96, lengths);
    return traffic::frame_of(flow, layout, lengths);
  endfunction

  // Flow A holds frame 1 open on a fragment lost on the link while port 1 discards long
  // fragments of other flows in the same way. Flows B and C open after that and lose
  // nothing, so every fragment of theirs must come out however much the ports discarded
  // before. The last fragment of A then follows, and the loss since A opened could hold a
  // run past the window, so it must be dropped. The case runs with sixteen discarded
  // fragments, over 200 units, and with three. They are frames of the fourth flow.
  task automatic saturated_loss_case(int faults, int flows[4]);
    rse_frame held[$];
    rse_frame ordered[$];
    rse_frame parked[$];
    rse_frame other;
    rse_fragment pending[$];
    int lengths[$];
    int failures;
    int waited;
    int out_count;
    bit all_out;
    realtime t_open;
    write_age(64);
    failures = model::failures;

    // build frames 0 and 1 of A, 0 to 2 of B and 0 to 2 of C
    held.push_back(single_frame(flows[0], MIN_LENGTH));
    lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
    held.push_back(traffic::frame_of(flows[0], traffic::random_layout(MIN_LENGTH), lengths));
    ordered.push_back(short_frame(flows[1], 1));
    ordered.push_back(short_frame(flows[1], 3));
    ordered.push_back(short_frame(flows[1], 2));
    parked.push_back(short_frame(flows[2], 1));
    parked.push_back(short_frame(flows[2], 2));
    parked.push_back(short_frame(flows[2], 1));

    // open frame 1 of A and lose its fragment 1 on the link
    send_fragment(held[0].frags[0], 0);
    wait_out(held[0].frags[0], 2000);
    send_fragment(held[1].frags[0], 0);
    wait_out(held[1].frags[0], 2000);
    t_open = $realtime;
    send_bad_header(held[1].frags[1], 0);
    port0.send_idle(1);
    port_marker(0);
    needs_marker[0] = 1'b0;

    // discard long fragments of another flow on port 1, each up to its marker pair
    for (int i = 0; i < faults; i++) begin
      other = single_frame(flows[3], traffic::range(224, 240));
      send_bad_header(other.frags[0], 1);
      port1.send_idle(1);
      port_marker(1);
      needs_marker[1] = 1'b0;
    end
    model::retire(flows[3]);
    wait_port_quiet(0);
    wait_port_quiet(1);

    // send B in order on port 0
    foreach (ordered[k]) begin
      foreach (ordered[k].frags[i]) begin
        send_fragment(ordered[k].frags[i], 0);
        pending.push_back(ordered[k].frags[i]);
      end
    end
    wait_port_quiet(0);

    // send C over both ports, with frame 2 parked ahead of fragment 1 of frame 1
    send_fragment(parked[0].frags[0], 1);
    send_fragment(parked[1].frags[0], 1);
    wait_out(parked[1].frags[0], 2000);
    send_fragment(parked[2].frags[0], 0);
    wait_port_quiet(0);
    core_cycles(50);
    send_fragment(parked[1].frags[1], 1);
    pending.push_back(parked[0].frags[0]);
    pending.push_back(parked[1].frags[0]);
    pending.push_back(parked[2].frags[0]);
    pending.push_back(parked[1].frags[1]);
    wait_port_quiet(1);
    note($sformatf("flow %0d: frame %0d open without fragment 1, %0d fragments of other flows discarded on port 1, flows %0d and %0d sent",
                   held[0].flow, held[1].seq, faults, ordered[0].flow, parked[0].flow));

    // wait for every fragment of B and C
    waited = 0;
    all_out = 1'b0;
    while (!all_out && waited < 1000) begin
      core_cycles(8);
      waited += 8;
      all_out = 1'b1;
      foreach (pending[i]) begin
        all_out &= pending[i].out;
      end
    end
    out_count = 0;
    foreach (pending[i]) begin
      if (pending[i].out) begin
        out_count++;
      end else begin
        model::fail($sformatf("%0s not out %0d cycles after it was sent, with nothing of its flow lost and %0d fragments discarded on port 1 before it opened",
                       model::describe(pending[i]), waited, faults));
      end
    end
    if (sink.error_end[held[0].flow] >= t_open) begin
      model::fail($sformatf("flow %0d: frame %0d closed before flows %0d and %0d were checked",
                     held[0].flow, held[1].seq, ordered[0].flow, parked[0].flow));
    end
    note($sformatf("flows %0d and %0d: %0d of 10 fragments out within %0d cycles, with flow %0d open after %0d discards",
                   ordered[0].flow, parked[0].flow, out_count, waited, held[0].flow, faults));

    // send the last fragment of A, which must be dropped
    send_in_window(held[1].frags[2], 0);
    if (held[1].frags[2].fate != FATE_LOST) begin
      model::fail($sformatf("%0s is not a run past the window to the model after %0d discards",
                     model::describe(held[1].frags[2]), faults));
    end

    // leave B and C to the block once the case has failed, and close frame 1 of A by ageing
    if (model::failures == failures) begin
      model::retire(ordered[0].flow);
      model::retire(parked[0].flow);
    end else begin
      leave_open(ordered[0].flow, 6);
      leave_open(parked[0].flow, 4);
    end
    write_age(2);
    waited = 0;
    while (sink.error_end[held[0].flow] < t_open && waited < 6000) begin
      core_cycles(16);
      waited += 16;
    end
    if (sink.error_end[held[0].flow] < t_open) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", held[0].flow, held[1].seq));
    end
    model::retire(held[0].flow);
    if (model::failures != failures) begin
      wait_ageing();
    end
  endtask

  // Flow X holds frame 1 open over both ports, with frame 2 parked when ahead is set, while
  // one lane alone is reset for the minimum length in traffic on both ports. The port then
  // loses what its other lane pops until the next marker pair, well below the limit of X's
  // next start. Fragment 3 of frame 1 and the frames after it must come out in order.
  // The first flow is X, the next two send on the port of the lane and the last beside it.
  task automatic lane_reset_loss_case(int lane, bit ahead, int length, int flows[4]);
    rse_frame frames[$];
    rse_frame fr;
    rse_fragment queued[$];
    rse_fragment pending[$];
    rse_fragment next_start;
    rse_fragment interrupted;
    int port;
    int other;
    int flow;
    int failures;
    int waited;
    int out_count;
    bit all_out;
    realtime t_open;
    realtime t_assert;
    port = lane / 2;
    other = 1 - port;
    write_age(16);
    failures = model::failures;
    flow = flows[0];

    // build frame 0, frame 1 of five fragments and frames 2 and 3 of two
    frames.push_back(single_frame(flow, MIN_LENGTH));
    frames.push_back(short_frame(flow, 5));
    frames.push_back(short_frame(flow, 2));
    frames.push_back(short_frame(flow, 2));

    // deliver frame 0 and fragments 0 to 2 of frame 1 over both ports
    send_fragment(frames[0].frags[0], other);
    wait_out(frames[0].frags[0], 2000);
    for (int i = 0; i < 3; i++) begin
      send_fragment(frames[1].frags[i], (i == 1) ? port : other);
    end
    wait_out(frames[1].frags[2], 2000);
    t_open = $realtime;
    if (ahead) begin
      send_fragment(frames[2].frags[0], port);
      pending.push_back(frames[2].frags[0]);
    end
    wait_port_quiet(port);
    core_cycles(200);

    // keep both ports busy and reset the lane in the second fragment on its port
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(flows[1 + i], (i == 0) ? MAX_LENGTH : length);
      send_fragment(fr.frags[0], port);
      queued.push_back(fr.frags[0]);
    end
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(flows[3], MAX_LENGTH);
      send_fragment(fr.frags[0], other);
      queued.push_back(fr.frags[0]);
    end
    interrupted = queued[1];
    wait (interrupted.sent_first);
    t_assert = $realtime;
    reset_pulse(1'b0, 1'b0, LANES'(1 << lane), MIN_RESET_NS);

    // realign the port, and leave what met the reset uncertain
    wait_port_quiet(port);
    relink(1 << port);
    void'(model::widen(port, t_assert - 150.0, $realtime, "lane reset"));
    model::expect_event(EV_ABORT_P0 + port, 0, 1);
    foreach (queued[i]) begin
      model::retire(queued[i].frame.flow);
    end

    note($sformatf("flow %0d: lane %0d reset for %0.0f ns in traffic with frame %0d open%0s, port %0d realigned",
                   flow, lane, MIN_RESET_NS, frames[1].seq,
                   ahead ? $sformatf(" and frame %0d parked", frames[2].seq) : "", port));

    // Send fragment 3 of frame 1 and the rest over both ports, each once the one before has
    // started, so that no start is made further behind the newest frame than fragment 3.
    for (int k = 1; k < frames.size(); k++) begin
      foreach (frames[k].frags[i]) begin
        if ((k == 1 && i < 3) || (ahead && k == 2 && i == 0)) begin
          continue;
        end
        next_start = frames[k].frags[i];
        send_fragment(next_start, (i == 0 || i == 3) ? port : other);
        pending.push_back(next_start);
        wait (next_start.sent_last);
        core_cycles(30);
      end
    end

    // wait for fragment 3 and everything after it
    waited = 0;
    all_out = 1'b0;
    while (!all_out && waited < 2000) begin
      core_cycles(8);
      waited += 8;
      all_out = 1'b1;
      foreach (pending[i]) begin
        all_out &= pending[i].out;
      end
    end
    out_count = 0;
    foreach (pending[i]) begin
      if (pending[i].out) begin
        out_count++;
      end else begin
        model::fail($sformatf("%0s not out %0d cycles after it was sent, after a reset of lane %0d alone",
                       model::describe(pending[i]), waited, lane));
      end
    end
    if (sink.error_end[flow] >= t_open) begin
      model::fail($sformatf("flow %0d: error record after a reset of lane %0d alone", flow, lane));
    end
    note($sformatf("flow %0d: %0d of %0d fragments out within %0d cycles of the realignment",
                   flow, out_count, pending.size(), waited));

    // leave the flow to the block once the case has failed
    if (model::failures == failures) begin
      model::retire(flow);
      write_age(2);
    end else begin
      leave_open(flow, 10);
      write_age(2);
      wait_ageing();
    end
  endtask

  // Four flows hold frame 1 open after its fragment 0, and two of them have frame 2 parked,
  // while ENABLE goes low and high again with no fragment on either port. Nothing of these
  // flows was discarded, so fragment 1 of frame 1 and the two frames after it come out at
  // once.
  task automatic enable_toggle_case();
    rse_frame frames[4][$];
    rse_fragment pending[$];
    int flows[4];
    int lengths[$];
    int failures;
    int waited;
    int word;
    bit all_out;
    write_age(16);
    failures = model::failures;
    lengths = '{MIN_LENGTH, MIN_LENGTH};

    // start four flows on port 0 and open frame 1 of each
    for (int j = 0; j < 4; j++) begin
      flows[j] = fresh_flow();
      frames[j].push_back(single_frame(flows[j], MIN_LENGTH));
      frames[j].push_back(traffic::frame_of(flows[j], traffic::random_layout(MIN_LENGTH), lengths));
      send_fragment(frames[j][0].frags[0], 0);
      send_fragment(frames[j][1].frags[0], 0);
    end
    for (int j = 0; j < 4; j++) begin
      wait_out(frames[j][1].frags[0], 2000);
    end

    // park frame 2 of every second flow
    for (int j = 1; j < 4; j += 2) begin
      frames[j].push_back(single_frame(flows[j], MIN_LENGTH));
      send_fragment(frames[j][2].frags[0], 0);
      pending.push_back(frames[j][2].frags[0]);
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    core_cycles(50);

    // toggle ENABLE around a TABLE read
    write_enable(1'b0);
    word = traffic::range(0, 255);
    reg_expect(REG_TABLE + 12'(4 * word), model::table_word(word), "TABLE read with ENABLE low");
    write_enable(1'b1);
    note($sformatf("flows %0d to %0d: ENABLE toggled with frame 1 open, frame 2 parked on two",
                   flows[0], flows[3]));

    // send the rest of frame 1 and two more frames of each flow
    for (int j = 0; j < 4; j++) begin
      send_fragment(frames[j][1].frags[1], 0);
      pending.push_back(frames[j][1].frags[1]);
    end
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        frames[j].push_back(single_frame(flows[j], MIN_LENGTH));
        send_fragment(frames[j][$].frags[0], 0);
        pending.push_back(frames[j][$].frags[0]);
      end
    end
    wait_port_quiet(0);

    // wait a few hundred cycles for all of them
    waited = 0;
    all_out = 1'b0;
    while (!all_out && waited < 400) begin
      core_cycles(8);
      waited += 8;
      all_out = 1'b1;
      foreach (pending[i]) begin
        all_out &= pending[i].out;
      end
    end
    foreach (pending[i]) begin
      if (!pending[i].out) begin
        model::fail($sformatf("%0s not out %0d cycles after the last was sent, with nothing lost in the ENABLE toggle",
                       model::describe(pending[i]), waited));
      end
    end

    // leave the flows to the block once the case has failed
    if (model::failures == failures) begin
      note($sformatf("flows %0d to %0d: %0d fragments out within %0d cycles after the toggle",
                     flows[0], flows[3], pending.size(), waited));
      for (int j = 0; j < 4; j++) begin
        model::retire(flows[j]);
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        leave_open(flows[j], 2 * frames[j].size());
      end
    end
    write_age(2);
  endtask

  // index 15 without the last flag can only be a copy
  task automatic last_index_case();
    rse_frame fr;
    rse_fragment fg;
    fr = single_frame(fresh_flow(), MIN_LENGTH);
    fg = fr.frags[0];
    fg.index = 15;
    fg.last = 1'b0;
    fg.header[HDR_INDEX_LSB +: 4] = 4'd15;
    fg.header[HDR_LAST_BIT] = 1'b0;
    fg.header[HDR_CHECK_LSB +: 8] = header_check(fg.header);
    fg.link_beats[0] = fg.header;
    send_fragment(fg, 1, FATE_LOST, "duplicate");
    model::retire(fr.flow);
    wait (fg.sent_last);
    core_cycles(150);
    expect_counter(EV_DROP_DUPLICATE, "index 15 without the last flag");
    note($sformatf("flow %0d: index 15 without the last flag sent", fr.flow));
  endtask

  // A copy of a fragment that has gone out is a duplicate, and is counted as soon as its
  // slot is freed, while the frame is still open.
  task automatic released_copy_case();
    rse_frame fr;
    rse_fragment copy;
    int lengths[$];
    for (int i = 0; i < 9; i++) begin
      lengths.push_back(MIN_LENGTH);
    end
    fr = traffic::frame_of(fresh_flow(), traffic::random_layout(MIN_LENGTH), lengths);
    for (int i = 0; i < 8; i++) begin
      send_fragment(fr.frags[i], i % 2);
      wait_out(fr.frags[i], 400);
      copy = traffic::copy_of(fr.frags[i]);
      send_fragment(copy, (i + 1) % 2, FATE_LOST, "duplicate");
      wait (copy.sent_last);
      core_cycles(150);
      expect_counter(EV_DROP_DUPLICATE, $sformatf("copy of fragment %0d after it went out", i));
    end
    send_fragment(fr.frags[8], 0);
    note($sformatf("flow %0d: copies of eight fragments after they went out", fr.flow));
    drain(3000);
  endtask

  // Poisoned fragments over the upper slots. Each is freed at its end and a good fragment
  // takes its slot, so the next poisoned one lands one slot higher.
  task automatic poisoned_slots_case(int flows[$]);
    rse_fragment good[$];
    rse_frame fr;
    int lengths[$];
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    for (int k = 0; k < 31; k++) begin
      fr = traffic::frame_of(flows[k], traffic::random_layout(MIN_LENGTH), lengths);
      good.push_back(fr.frags[0]);
      good.push_back(fr.frags[1]);
    end
    sink.mode = sink.READY_LOW;
    for (int i = 0; i < 38; i++) begin
      send_fragment(good[i], 0);
    end
    for (int i = 38; i < good.size(); i++) begin
      poisoned_fragment(0, MIN_LENGTH);
      send_fragment(good[i], 0);
    end
    wait_port_quiet(0);
    core_cycles(200);
    sink.mode = sink.READY_ALWAYS;
    drain(6000);
    note($sformatf("%0d poisoned fragments between held ones", good.size() - 38));
  endtask

  // Fragments of 40 flows held at once over most of the slots. In the first frame fragment 1
  // comes first and waits for its predecessor. In the second, fragment 1 comes after fragment
  // 0 has gone out and takes the ring from the flow record. It is then held by a low tready
  // while the flows after it start, each on another ring than its three predecessors.
  task automatic held_slots_case();
    rse_frame frames[$];
    rse_frame other;
    int flows[$];
    int count;
    count = 40;

    // Raise the age limit for the case, because a fragment 1 waits longer for its
    // predecessor than the run's limit allows.
    write_age(16);
    for (int k = 0; k < count; k++) begin
      flows.push_back(fresh_flow());
      frames.push_back(traffic::frame_on_ring(flows[k], 2, 2, MIN_LENGTH, MIN_LENGTH));
    end

    // send every fragment 1 ahead of its fragment 0
    foreach (frames[k]) begin
      send_fragment(frames[k].frags[1], 0);
    end
    port1.send_idle(2 * count);
    foreach (frames[k]) begin
      send_fragment(frames[k].frags[0], 1);
    end
    drain(6000);
    note($sformatf("%0d fragments held for their predecessors", count));

    // hold fragments that carry the ring from their flow record
    frames.delete();
    for (int k = 0; k < count; k++) begin
      frames.push_back(traffic::frame_on_ring(flows[k], k % 4, 2, MIN_LENGTH, MIN_LENGTH));
    end
    other = traffic::frame_on_ring(fresh_flow(), (count + 2) % 4, 2, MIN_LENGTH, MIN_LENGTH);
    foreach (frames[k]) begin
      send_fragment(frames[k].frags[0], k % 2);
    end
    send_fragment(other.frags[0], 0);
    foreach (frames[k]) begin
      wait_out(frames[k].frags[0], 2000);
    end
    wait_out(other.frags[0], 2000);
    sink.mode = sink.READY_LOW;
    foreach (frames[k]) begin
      send_fragment(frames[k].frags[1], 0);
    end
    send_fragment(other.frags[1], 0);
    wait_port_quiet(0);
    core_cycles(200);
    sink.mode = sink.READY_ALWAYS;
    drain(6000);
    note($sformatf("%0d fragments held with the ring of their flow record", count));

    poisoned_slots_case(flows);
    write_age(2);
  endtask

  // A frame that lacks a fragment is abandoned between 1 and 1.25 age limits after its last
  // release, plus the scan of the flow records, which takes at most a quarter of the limit.
  // The flows lie all over the scan order, and their releases spread over a quarter.
  task automatic ageing_window_case();
    rse_frame frames[$];
    int lengths[$];
    int flows[$];
    real limit_ns;
    real margin_ns;
    real elapsed_ns;
    real shortest_ns;
    real longest_ns;
    real deadline_ns;
    bit all_out;
    lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
    write_age(16);
    limit_ns = 16.0 * 256.0 * core_period_ns;
    margin_ns = 32.0 * core_period_ns;
    for (int k = 0; k < 16; k++) begin
      flows.push_back(13 + 16 * k);
      reserved_flow[flows[k]] = 1'b1;
      frames.push_back(traffic::frame_of(flows[k], traffic::random_layout(MIN_LENGTH), lengths));
      model::offer(frames[k].frags[1], FATE_LOST, "not_sent");
      send_fragment(frames[k].frags[0], 0);
      send_fragment(frames[k].frags[2], 0);
      port0.send_idle(7);
    end
    foreach (frames[k]) begin
      wait_out(frames[k].frags[0], 3000);
    end

    // wait for every error record
    deadline_ns = $realtime + 1.5 * limit_ns + 2.0 * margin_ns;
    all_out = 1'b0;
    while (!all_out && $realtime < deadline_ns) begin
      core_cycles(32);
      all_out = 1'b1;
      foreach (flows[k]) begin
        all_out &= sink.error_end[flows[k]] >= 0.0;
      end
    end

    // check each abandonment against the window
    shortest_ns = 1.0e9;
    longest_ns = 0.0;
    foreach (flows[k]) begin
      if (sink.error_end[flows[k]] < 0.0) begin
        model::fail($sformatf("flow %0d: no error record %0.0f ns after its release", flows[k],
                       $realtime - sink.packet_end[flows[k]]));
        continue;
      end
      elapsed_ns = sink.error_end[flows[k]] - sink.packet_end[flows[k]];
      shortest_ns = (elapsed_ns < shortest_ns) ? elapsed_ns : shortest_ns;
      longest_ns = (elapsed_ns > longest_ns) ? elapsed_ns : longest_ns;
      if (elapsed_ns < limit_ns - margin_ns || elapsed_ns > 1.5 * limit_ns + margin_ns) begin
        model::fail($sformatf("flow %0d: frame abandoned %0.2f age limits after its release",
                       flows[k], elapsed_ns / limit_ns));
      end
    end
    note($sformatf("ageing: 16 frames abandoned %0.3f to %0.3f age limits after their release",
                   shortest_ns / limit_ns, longest_ns / limit_ns));
    write_age(2);
  endtask

  // every fragment length, each followed by an idle link
  task automatic lengths_case();
    rse_frame fr;
    rse_fragment fg;
    int lengths[$];
    int length;
    int tail;
    int waited;
    for (int port = 0; port < PORTS; port++) begin
      for (int beats = 4; beats <= 16; beats++) begin
        tail = (3 * beats + 5 * port) % 16;
        length = (beats == 4) ? 48 : 16 * (beats - 2) + ((tail == 0) ? 16 : tail);
        if (beats % 2 == 0) begin
          fr = single_frame(50 + port, length);
        end else begin
          lengths = '{48, length};
          fr = traffic::frame_of(50 + port, traffic::random_layout(48), lengths);
        end
        send_frame(fr, port);
        fg = fr.frags[fr.frags.size() - 1];
        wait (fg.sent_last);
        waited = 0;
        while (!fg.out && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        if (!fg.out) begin
          model::fail($sformatf("%0s not out 400 cycles after its last symbol on an idle link",
                         model::describe(fg)));
        end
      end
      note($sformatf("lengths 4 to 16 beats done on port %0d", port));
    end
  endtask

  // ordering and framing cases of the design review
  task automatic test_review();
    watchdog_ns = 40000.0;
    wait_ready();
    configure(2, 3);
    align(3);
    for (int offset = 0; offset < 8; offset++) begin
      overlap_case(offset, 0);
    end
    overlap_case(1, 1);
    overlap_case(4, 2);
    for (int offset = 0; offset < 6; offset++) begin
      short_first_case(offset, 1'b0);
    end
    start_flow(10);
    for (int offset = 0; offset < 4; offset++) begin
      short_first_case(offset, 1'b1);
    end
    for (int i = 0; i < 3; i++) begin
      shared_ring_case();
    end
    duplicate_case(40);
    ageing_window_case();
    frames_ahead_case();
    last_index_case();
    released_copy_case();
    held_slots_case();
    port0.skip_per_10k = '{30, 30};
    port1.skip_per_10k = '{30, 30};
    port0.gap_per_10k = '{30, 30};
    port1.gap_per_10k = '{30, 30};
    lengths_case();
    drain(2000);
    wait_ageing();
    finish_run(1'b1, 1'b1);
  endtask

  // one- and two-bit sync header errors on a data symbol, mid-fragment
  task automatic inject_sync(int lane, int bits, bit in_burst, int fixed_beat = 0);
    rse_frame fr;
    rse_fragment fg;
    int port;
    int side;
    int beat;
    int first;
    int second;
    port = lane / 2;
    side = lane % 2;
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    beat = (fixed_beat > 0) ? fixed_beat : in_burst ? 2 * traffic::range(1, 2) + side :
           2 * traffic::range(4, 6) + side;
    first = traffic::range(0, 3);
    second = (first + traffic::range(1, 3)) % 4;
    fg.sync_flip[beat] = (bits == 1) ? 4'(1 << first) : 4'((1 << first) | (1 << second));
    send_fragment(fg, port, FATE_LOST, (bits == 1) ? "poison" : "abort");
    model::retire(fr.flow);
    if (bits == 2) begin
      needs_marker[port] = 1'b1;
    end
    note($sformatf("sync: %0d-bit error on lane %0d beat %0d of %0s", bits, lane, beat,
                   model::describe(fg)));
    wait (fg.sent_last);
    core_cycles(traffic::range(20, 150));
  endtask

  // a one-bit error on IDLE or on a lone SKIP only counts
  task automatic inject_ordered_set_error(int port);
    logic [SYMBOL_BITS-1:0] first[$];
    logic [SYMBOL_BITS-1:0] second[$];
    logic [SYMBOL_BITS-1:0] symbol;
    int bit_index;
    symbol = traffic::ordered_set(OS_IDLE);
    bit_index = 128 + traffic::range(0, 3);
    symbol[bit_index] = !symbol[bit_index];
    first.push_back(symbol);
    second.push_back(traffic::ordered_set(OS_IDLE));
    symbol = traffic::ordered_set(OS_SKIP);
    bit_index = 128 + traffic::range(0, 3);
    symbol[bit_index] = !symbol[bit_index];
    second.push_back(symbol);
    if (port == 0) begin
      port0.send_raw(first, second);
    end else begin
      port1.send_raw(first, second);
    end
  endtask

  // a header the port cannot trust, then the marker it needs
  task automatic bad_header_case(int port, int kind);
    rse_frame fr;
    rse_fragment fg;
    logic [BEAT_BITS-1:0] header;
    int lengths[$];
    int bit_index;
    lengths = '{96, 96};
    fr = traffic::frame_of(fresh_flow(), traffic::random_layout(96), lengths);
    fg = fr.frags[0];
    header = fg.header;
    case (kind)
      0: begin
        bit_index = HDR_CHECK_LSB + traffic::range(0, 7);
        header[bit_index] = !header[bit_index];
      end
      1: begin
        header[HDR_LENGTH_LSB +: 8] = 8'd32;
        header[HDR_CHECK_LSB +: 8] = header_check(header);
      end
      2: begin
        header[HDR_LENGTH_LSB +: 8] = 8'd250;
        header[HDR_CHECK_LSB +: 8] = header_check(header);
      end
      default: begin
        header[HDR_LENGTH_LSB +: 8] = 8'd88;
        header[HDR_CHECK_LSB +: 8] = header_check(header);
      end
    endcase
    fg.link_beats[0] = header;
    send_fragment(fg, port, FATE_LOST, "bad_header");
    send_fragment(fr.frags[1], port, FATE_LOST, "unaligned");
    model::retire(fr.flow);
    needs_marker[port] = 1'b1;
    note($sformatf("bad header kind %0d on port %0d", kind, port));
  endtask

  // a fragment cut short by a marker
  task automatic short_fragment_case(int port);
    rse_frame fr;
    rse_fragment fg;
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    while (fg.link_beats.size() > 8) begin
      void'(fg.link_beats.pop_back());
      void'(fg.sync_flip.pop_back());
    end
    send_fragment(fg, port, FATE_LOST, "abort");
    model::retire(fr.flow);
    needs_marker[port] = 1'b1;
    note($sformatf("fragment cut to 8 beats by a marker on port %0d", port));
  endtask

  // A marker pair one symbol apart, or an unknown ordered set, between fragments. A lone SKIP
  // on the other lane keeps the two lanes in step in time, so no skew is left behind.
  task automatic misaligned_marker_case(int port, int kind);
    logic [SYMBOL_BITS-1:0] first[$];
    logic [SYMBOL_BITS-1:0] second[$];
    rse_frame fr;
    case (kind)
      0: begin
        first.push_back(traffic::ordered_set(OS_SKIP));
        first.push_back(traffic::ordered_set(OS_MARKER));
        second.push_back({SYNC_DATA, traffic::random_beat()});
        second.push_back(traffic::ordered_set(OS_MARKER));
        model::expect_event(EV_ABORT_P0 + port, 0, 1);
        model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
      end
      1: begin
        first.push_back({SYNC_DATA, traffic::random_beat()});
        first.push_back(traffic::ordered_set(OS_MARKER));
        second.push_back(traffic::ordered_set(OS_SKIP));
        second.push_back(traffic::ordered_set(OS_MARKER));
        model::expect_event(EV_ABORT_P0 + port, 0, 1);
        model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
      end
      default: begin
        first.push_back(traffic::ordered_set(8'h5A));
        second.push_back(traffic::ordered_set(8'h5A));
      end
    endcase
    if (port == 0) begin
      port0.send_raw(first, second);
    end else begin
      port1.send_raw(first, second);
    end
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
    send_fragment(fr.frags[0], port, FATE_MAYBE, "misaligned");
    model::retire(fr.flow);
    needs_marker[port] = 1'b1;
    note($sformatf("misaligned marker kind %0d on port %0d", kind, port));
  endtask

  // A marker pair with one copy unclassifiable, first while the port is aligned and then while
  // it searches. The lone copy of the second pair must not pair with a later marker, so the
  // port aligns on the next whole pair and passes the fragment behind it.
  task automatic lone_marker_case(int port);
    logic [SYMBOL_BITS-1:0] first[$];
    logic [SYMBOL_BITS-1:0] second[$];
    logic [SYMBOL_BITS-1:0] broken;
    rse_frame fr;
    int flip;
    for (int pair = 0; pair < 2; pair++) begin
      broken = traffic::ordered_set(OS_MARKER);
      flip = traffic::range(0, 3);
      broken[128 + flip] = !broken[128 + flip];
      broken[128 + (flip + 1) % 4] = !broken[128 + (flip + 1) % 4];
      first.push_back((pair == 0) ? broken : traffic::ordered_set(OS_MARKER));
      second.push_back((pair == 0) ? traffic::ordered_set(OS_MARKER) : broken);
    end
    if (port == 0) begin
      port0.send_marker();
      port0.send_raw(first, second);
      port0.send_idle(16);
    end else begin
      port1.send_marker();
      port1.send_raw(first, second);
      port1.send_idle(16);
    end
    needs_marker[port] = 1'b1;
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
    send_fragment(fr.frags[0], port);
    note($sformatf("marker pairs with one copy broken on port %0d", port));
  endtask

  // A one-lane fault on side of an idle, aligned port, next to a marker pair, then fragment
  // A behind that pair, a second pair and fragment B. The fault is an IDLE read as an abort
  // entry (kind 0) or as a poisoned data entry (1) right before the pair, a lost copy of a
  // pair sent one symbol time before it (2), a copy read as an abort entry (3), or a data
  // symbol of an earlier fragment read as a MARKER (4). The port must take no marker of the
  // fault as a partner and must align on the pair sent in one symbol time. After a lost
  // copy the lone partner stands in lock step beside the pair, so A may be lost there.
  task automatic one_lane_case(int port, int side, int kind);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_frame fr;
    rse_fragment early;
    rse_fragment first;
    rse_fragment second;
    int beat;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    if (port == 0) begin
      port0.send_marker();
      port0.send_idle(4);
    end else begin
      port1.send_marker();
      port1.send_idle(4);
    end
    wait_port_quiet(port);
    core_cycles(20);

    // place the fault
    case (kind)
      0, 1: begin
        symbol = traffic::ordered_set(OS_IDLE);
        symbol[131:128] = (kind == 0) ? 4'b0000 : SYNC_DATA ^ 4'(1 << traffic::range(0, 3));
        lanes[side].push_back(symbol);
        lanes[1 - side].push_back(traffic::ordered_set(OS_IDLE));
        if (kind == 1 && side == 0) begin
          model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
        end
      end
      2, 3: begin
        symbol = traffic::ordered_set((kind == 2) ? OS_SKIP : OS_MARKER);
        if (kind == 3) begin
          symbol[131:128] = SYNC_OS ^ 4'b0011;
        end
        lanes[side].push_back(symbol);
        lanes[1 - side].push_back(traffic::ordered_set(OS_MARKER));
      end
      default: begin
        fr = single_frame(fresh_flow(), 95);
        early = fr.frags[0];
        beat = 4 + side;
        early.link_beats[beat][7:0] = OS_MARKER;
        early.sync_flip[beat] = 4'b1110;
        send_fragment(early, port, FATE_LOST, "abort");
        model::retire(fr.flow);
      end
    endcase
    if (kind < 4) begin
      if (port == 0) begin
        port0.send_raw(lanes[0], lanes[1]);
      end else begin
        port1.send_raw(lanes[0], lanes[1]);
      end
    end

    // send the pair and the two fragments behind it
    fr = single_frame(fresh_flow(), 95);
    first = fr.frags[0];
    first.marker_before = 1'b1;
    if (kind == 2) begin
      send_fragment(first, port, FATE_MAYBE, "lost marker");
      model::expect_event(EV_ABORT_P0 + port, 0, 1);
      model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
    end else begin
      send_fragment(first, port);
    end
    model::retire(fr.flow);
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
    second = fr.frags[0];
    second.marker_before = 1'b1;
    send_fragment(second, port);
    model::retire(fr.flow);
    wait_out(second, 400);
    if (kind != 2) begin
      wait_out(first, 100);
    end
    note($sformatf("one-lane fault kind %0d on lane %0d of port %0d next to a marker pair", kind, side,
                   port));
    generate_on[port] = 1'b1;
  endtask

  // A copy of a marker pair lost on side pairs the next pair in lock step with the wrong copy,
  // which moves the measured skew by a lane cycle. The pair behind it is out of step and must
  // put the skew back. The port then realigns on a third pair, and two IDLEs later, so that
  // both buffers run empty with up to a symbol time of skew, an IDLE on the other lane read as
  // an abort entry leads the fourth pair by one symbol time. Only the restored skew shows that
  // lane as a symbol early, so its marker copy pairs and fragment B comes out. Fragment A,
  // behind the lost copy, may be lost.
  task automatic restored_skew_case(int port, int side);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_frame fr;
    rse_fragment first;
    rse_fragment second;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    if (port == 0) begin
      port0.send_marker();
      port0.send_idle(4);
    end else begin
      port1.send_marker();
      port1.send_idle(4);
    end
    wait_port_quiet(port);
    core_cycles(20);

    // lose the copy on side of a pair one symbol time ahead of fragment A's pair
    lanes[side].push_back(traffic::ordered_set(OS_SKIP));
    lanes[1 - side].push_back(traffic::ordered_set(OS_MARKER));
    if (port == 0) begin
      port0.send_raw(lanes[0], lanes[1]);
    end else begin
      port1.send_raw(lanes[0], lanes[1]);
    end
    fr = single_frame(fresh_flow(), 95);
    first = fr.frags[0];
    first.marker_before = 1'b1;
    send_fragment(first, port, FATE_MAYBE, "lost marker");
    model::expect_event(EV_ABORT_P0 + port, 0, 1);
    model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
    model::retire(fr.flow);

    // send a realigning pair, then the abort entry one symbol time ahead of fragment B's pair
    lanes[0].delete();
    lanes[1].delete();
    symbol = traffic::ordered_set(OS_IDLE);
    symbol[131:128] = 4'b0000;
    for (int lane = 0; lane < 2; lane++) begin
      lanes[lane].push_back(traffic::ordered_set(OS_MARKER));
      lanes[lane].push_back(traffic::ordered_set(OS_IDLE));
      lanes[lane].push_back(traffic::ordered_set(OS_IDLE));
      lanes[lane].push_back((lane == side) ? traffic::ordered_set(OS_IDLE) : symbol);
    end
    if (port == 0) begin
      port0.send_raw(lanes[0], lanes[1]);
    end else begin
      port1.send_raw(lanes[0], lanes[1]);
    end
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
    second = fr.frags[0];
    second.marker_before = 1'b1;
    send_fragment(second, port);
    model::retire(fr.flow);
    wait_out(second, 500);
    note($sformatf("lost copy on lane %0d of port %0d, then an abort entry on the other lane", side,
                   port));
    generate_on[port] = 1'b1;
  endtask

  // raw symbols, a gap and a marker pair on one port
  task automatic port_raw(int port, logic [SYMBOL_BITS-1:0] first[$], logic [SYMBOL_BITS-1:0] second[$]);
    if (port == 0) begin
      port0.send_raw(first, second);
    end else begin
      port1.send_raw(first, second);
    end
  endtask

  task automatic port_gap(int port);
    if (port == 0) begin
      port0.send_gap();
    end else begin
      port1.send_gap();
    end
  endtask

  task automatic port_marker(int port);
    if (port == 0) begin
      port0.send_marker();
    end else begin
      port1.send_marker();
    end
  endtask

  // The model prints only its first 25 failures, and a bonding case that fails also fails the
  // scoreboard, so the verdict of each case is printed here as well.
  function automatic void case_fail(string text);
    if (model::failures >= 25) begin
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
    end
    model::fail(text);
  endfunction

  // Wait for the fragments of a case and count those that did not come out. A lost fragment
  // is widened, so that the run goes on.
  task automatic wait_case(int port, rse_fragment sent[$], output int lost);
    int waited;
    lost = 0;
    foreach (sent[i]) begin
      wait (sent[i].sent_last);
      waited = 0;
      while (!sent[i].out && waited < 300) begin
        core_cycles(4);
        waited += 4;
      end
      if (!sent[i].out) begin
        lost++;
        void'(model::widen(port, sent[i].t_first - 0.1, sent[i].t_last + 0.1, "bonding case"));
      end
    end
    if (lost > 0) begin
      model::expect_event(EV_ABORT_P0 + port, 0, sent.size());
      model::expect_event(EV_BAD_HEADER_P0 + port, 0, sent.size());
    end
  endtask

  // An IDLE read as an abort entry on one side of an idle, aligned port whose lanes stand
  // within 2 ns, one symbol time ahead of a MARKER pair. The symbol time between carries an
  // IDLE pair (filler 0), a SKIP on the other lane alone (1) or valid low on both lanes (2).
  // An 80-byte fragment, a pair, a 71-byte fragment and a pair follow. The port must realign
  // on the first pair, so both fragments come out whole.
  int abort_ahead_misses = 0;

  task automatic abort_ahead_case(int port, int side, int filler);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    string between;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, random_ns(4.0) - 2.0, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;

    // send the abort entry, the filler and the pair
    symbol = traffic::ordered_set(OS_IDLE);
    symbol[131:128] = 4'b1100;
    lanes[side].push_back(symbol);
    lanes[1 - side].push_back(traffic::ordered_set(OS_IDLE));
    case (filler)
      0: begin
        lanes[0].push_back(traffic::ordered_set(OS_IDLE));
        lanes[1].push_back(traffic::ordered_set(OS_IDLE));
        between = "an IDLE pair";
      end
      1: begin
        lanes[1 - side].push_back(traffic::ordered_set(OS_SKIP));
        between = "a SKIP on the other lane";
      end
      default: begin
        between = "valid low";
      end
    endcase
    port_raw(port, lanes[0], lanes[1]);
    if (filler == 2) begin
      port_gap(port);
    end
    port_marker(port);

    // send the two fragments between pairs
    fr = single_frame(fresh_flow(), 80);
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);
    model::retire(fr.flow);
    port_marker(port);
    fr = single_frame(fresh_flow(), 71);
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);
    model::retire(fr.flow);
    port_marker(port);

    // A SKIP on the abort side puts the lanes back in step after a SKIP on the other lane.
    if (filler == 1) begin
      lanes[0].delete();
      lanes[1].delete();
      lanes[side].push_back(traffic::ordered_set(OS_SKIP));
      port_raw(port, lanes[0], lanes[1]);
    end

    wait_case(port, sent, lost);
    if (lost > 0 || model::failures + sink.failures != failures) begin
      abort_ahead_misses++;
      case_fail($sformatf("abort entry on lane %0d of port %0d a symbol time ahead of a marker pair, %0s between, skew %0.2f ns: %0d of 2 fragments lost, %0d scoreboard failures",
                          side, port, between, skew_ns, lost, model::failures + sink.failures - failures));
    end
    note($sformatf("abort entry on lane %0d of port %0d a symbol time ahead of a marker pair, %0s between, skew %0.2f ns",
                   side, port, between, skew_ns));
    free_lane_lag(port, saved_ppm);
    generate_on[port] = 1'b1;
  endtask

  // An extra entry on one lane of an idle, aligned port whose lanes stand 3 to 6.5 ns apart:
  // an IDLE on lane 0 with the data sync header (kind 0) or one bit off it (1) and a wrong
  // header check, or an IDLE read as an abort entry on lane 0 (2) or lane 1 (3). The fragment
  // behind it is discarded. Fragments A and B then follow, each behind a MARKER pair, and a
  // last pair. The port must realign on the first pair, so A and B come out whole.
  int extra_entry_misses = 0;

  task automatic extra_entry_case(int port, int kind);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    logic [3:0] unclassified [6];
    rse_fragment sent[$];
    rse_frame fr;
    real saved_ppm;
    real skew_ns;
    int side;
    int failures;
    int lost;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, (3.0 + random_ns(3.5)) * (traffic::chance(50) ? 1.0 : -1.0), skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;

    // send the extra entry
    side = (kind == 3) ? 1 : 0;
    symbol = traffic::ordered_set(OS_IDLE);
    if (kind < 2) begin
      symbol[131:128] = (kind == 0) ? SYNC_DATA : SYNC_DATA ^ 4'(1 << traffic::range(0, 3));
      symbol[HDR_CHECK_LSB +: 8] = ~header_check(symbol[BEAT_BITS-1:0]);
      model::expect_event(EV_BAD_HEADER_P0 + port, 1, 1);
    end else begin
      unclassified = '{4'b0000, 4'b0011, 4'b0110, 4'b1001, 4'b1100, 4'b1111};
      symbol[131:128] = unclassified[traffic::range(0, 5)];
    end
    lanes[side].push_back(symbol);
    lanes[1 - side].push_back(traffic::ordered_set(OS_IDLE));
    port_raw(port, lanes[0], lanes[1]);

    // An abort entry on lane 1 may meet the header beat in one pair, so the discarded
    // fragment may also end with an abort beat.
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
    if (kind == 3) begin
      send_fragment(fr.frags[0], port, FATE_LOST, "discarded");
      model::expect_event(EV_ABORT_P0 + port, 0, 1);
    end else begin
      send_fragment(fr.frags[0], port, FATE_LOST, "unaligned");
    end
    model::retire(fr.flow);

    // send A and B behind pairs, then the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = 1'b1;
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
      model::retire(fr.flow);
    end
    port_marker(port);

    wait_case(port, sent, lost);
    if (lost > 0 || model::failures + sink.failures != failures) begin
      extra_entry_misses++;
      case_fail($sformatf("extra entry kind %0d on lane %0d of port %0d, skew %0.2f ns, then a discarded fragment: %0d of 2 fragments behind the next pairs lost, %0d scoreboard failures",
                          kind, side, port, skew_ns, lost, model::failures + sink.failures - failures));
    end
    note($sformatf("extra entry kind %0d on lane %0d of port %0d, skew %0.2f ns, then a discarded fragment and two pairs with fragments",
                   kind, side, port, skew_ns));
    free_lane_lag(port, saved_ppm);
    generate_on[port] = 1'b1;
  endtask

  // A MARKER pair whose copy on side is read as an abort entry, sent back to back with a
  // second pair, then fragment A, a pair, fragment B and a last pair. The lanes of the idle,
  // aligned port stand a whole number of core cycles apart at the pair that measures the skew,
  // and lane 1 then moves 2.5 core cycles later, so the faulty pair arrives 2 or 3 cycles above
  // the marker skew. Both of its entries must be dropped, because the kept copy would pair
  // with the second pair's other copy and put the lanes a symbol apart. A and B come out whole.
  int moved_phase_misses = 0;

  task automatic moved_phase_case(int port, int side, int cycles);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, real'(cycles) * core_period_ns, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;

    // move lane 1 later by 2.5 core cycles
    if (port == 0) begin
      port0.clock1.stretch_ns = 2.5 * core_period_ns;
    end else begin
      port1.clock1.stretch_ns = 2.5 * core_period_ns;
    end
    wait_lane_edges(2 * port + 1, 2);

    // send the faulty pair and the pair behind it
    symbol = traffic::ordered_set(OS_MARKER);
    symbol[131:128] = SYNC_OS ^ 4'b0011;
    lanes[side].push_back(symbol);
    lanes[1 - side].push_back(traffic::ordered_set(OS_MARKER));
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    port_raw(port, lanes[0], lanes[1]);

    // send A, a pair, B and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
      model::retire(fr.flow);
    end
    port_marker(port);

    wait_case(port, sent, lost);
    if (lost > 0 || model::failures + sink.failures != failures) begin
      moved_phase_misses++;
      case_fail($sformatf("abort entry on lane %0d of port %0d in a pair 2.5 core cycles above the marker skew of %0.2f ns, a second pair behind it: %0d of 2 fragments lost, %0d scoreboard failures",
                          side, port, skew_ns, lost, model::failures + sink.failures - failures));
    end
    note($sformatf("abort entry on lane %0d of port %0d in a pair 2.5 core cycles above the marker skew of %0.2f ns, a second pair behind it",
                   side, port, skew_ns));
    free_lane_lag(port, saved_ppm);
    generate_on[port] = 1'b1;
  endtask

  // A MARKER pair whose copy on side has the type of an IDLE, so that lane drops it, then gap
  // IDLE pairs, a pair, fragment F, a pair, fragment G and a last pair. The lanes of the idle,
  // aligned port stand lag_ns apart. The remaining copy must not pair with the next pair's
  // marker, so the port realigns on a whole pair, G comes out whole and nothing is mixed. F
  // may be lost. The fragment sent ahead of the fault must come out as well. Every fragment
  // that must come out is a frame of the one flow given, so that the cases do not use up the
  // fresh flows.
  int lost_copy_misses = 0;

  task automatic lost_copy_case(int port, int side, int gap, real lag_ns, int flow);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    rse_fragment sent[$];
    rse_frame fr;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    logic [31:0] status;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;

    // send a fragment ahead of the fault
    fr = single_frame(flow, traffic::range(MIN_LENGTH, 96));
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);

    // send the pair with one copy dropped and the IDLE pairs behind it
    lanes[side].push_back(traffic::ordered_set(OS_IDLE));
    lanes[1 - side].push_back(traffic::ordered_set(OS_MARKER));
    for (int i = 0; i < gap; i++) begin
      lanes[0].push_back(traffic::ordered_set(OS_IDLE));
      lanes[1].push_back(traffic::ordered_set(OS_IDLE));
    end
    port_raw(port, lanes[0], lanes[1]);

    // send F and G behind pairs, then the last pair
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
    fr.frags[0].marker_before = 1'b1;
    send_fragment(fr.frags[0], port, FATE_MAYBE, "lost marker");
    model::expect_event(EV_ABORT_P0 + port, 0, 1);
    model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
    model::retire(fr.flow);
    fr = single_frame(flow, traffic::range(MIN_LENGTH, 128));
    fr.frags[0].marker_before = 1'b1;
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);
    port_marker(port);

    wait_case(port, sent, lost);
    wait_port_quiet(port);
    reg_read(REG_STATUS, status);
    if (!status[1 + port]) begin
      lost++;
      needs_marker[port] = 1'b1;
    end
    if (lost > 0 || model::failures + sink.failures != failures) begin
      lost_copy_misses++;
      case_fail($sformatf("marker copy lost on lane %0d of port %0d, %0d IDLE pairs behind it, skew %0.2f ns: %0d of 2 fragments lost or port not aligned, %0d scoreboard failures",
                          side, port, gap, skew_ns, lost, model::failures + sink.failures - failures));
    end
    note($sformatf("marker copy lost on lane %0d of port %0d, %0d IDLE pairs behind it, skew %0.2f ns",
                   side, port, gap, skew_ns));
    free_lane_lag(port, saved_ppm);
    generate_on[port] = 1'b1;
  endtask

  // A SKIP on skip_side ahead of fragment A moves the pair skew by a lane cycle after the last
  // marker pair. A MARKER pair whose copy on abort_side is read as an abort entry follows A,
  // with a whole pair back to back behind it, then fragment B, a pair, fragment C and a last
  // pair. Both entries of the faulty pair must be dropped, so A, B and C come out whole. They
  // are frames of the one flow given.
  int skip_abort_misses = 0;

  task automatic skip_abort_case(int port, int skip_side, int abort_side, int flow);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, random_ns(4.0) - 2.0, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;

    // send the SKIP and A
    lanes[skip_side].push_back(traffic::ordered_set(OS_SKIP));
    port_raw(port, lanes[0], lanes[1]);
    fr = single_frame(flow, traffic::range(MIN_LENGTH, 128));
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);

    // send the faulty pair and the pair behind it
    lanes[0].delete();
    lanes[1].delete();
    symbol = traffic::ordered_set(OS_MARKER);
    symbol[131:128] = SYNC_OS ^ 4'b0011;
    lanes[abort_side].push_back(symbol);
    lanes[1 - abort_side].push_back(traffic::ordered_set(OS_MARKER));
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    port_raw(port, lanes[0], lanes[1]);

    // send B, a pair, C and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(flow, traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
    end
    port_marker(port);

    // put the lanes back in step
    lanes[0].delete();
    lanes[1].delete();
    lanes[1 - skip_side].push_back(traffic::ordered_set(OS_SKIP));
    port_raw(port, lanes[0], lanes[1]);

    wait_case(port, sent, lost);
    if (lost > 0 || model::failures + sink.failures != failures) begin
      skip_abort_misses++;
      case_fail($sformatf("SKIP on lane %0d of port %0d, then a marker copy on lane %0d read as an abort entry, skew %0.2f ns: %0d of 3 fragments lost, %0d scoreboard failures",
                          skip_side, port, abort_side, skew_ns, lost, model::failures + sink.failures - failures));
    end
    note($sformatf("SKIP on lane %0d of port %0d, then a marker copy on lane %0d read as an abort entry, skew %0.2f ns",
                   skip_side, port, abort_side, skew_ns));
    free_lane_lag(port, saved_ppm);
    generate_on[port] = 1'b1;
  endtask

  // Print the verdict of a bonding case whose fragments, named by one letter each, must all
  // come out whole, and after which the port must be aligned.
  task automatic judge_case(int port, string title, string names, rse_fragment sent[$], int lost,
                            int failures, output bit missed);
    logic [31:0] status;
    string missing;
    wait_port_quiet(port);
    reg_read(REG_STATUS, status);
    if (!status[1 + port]) begin
      needs_marker[port] = 1'b1;
    end
    missing = "";
    foreach (sent[i]) begin
      if (!sent[i].out) begin
        missing = {missing, " ", names.substr(i, i)};
      end
    end
    missed = lost > 0 || !status[1 + port] || model::failures + sink.failures != failures;
    if (missed) begin
      case_fail($sformatf("%0s: lost%0s, port %0saligned, %0d scoreboard failures", title,
                          (lost > 0) ? missing : " none", status[1 + port] ? "" : "not ",
                          model::failures + sink.failures - failures));
    end else begin
      note($sformatf("%0s: every fragment out whole", title));
    end
  endtask

  // Fragment e on an idle, aligned port whose lane 1 stands lag_ns behind lane 0 (ahead for a
  // negative lag), then a SKIP on skip_side alone, idles IDLE pairs, a MARKER pair whose copy
  // on fault_side has a sync header at distance 2, a whole pair right behind it, fragment f, a
  // pair, fragment g and a last pair. The pair skew was last measured on e, before the SKIP
  // moved one lane by a symbol time. The faulty pair must cost nothing, so e, f and g come
  // out whole and the port stays aligned.
  int skip_fault_misses = 0;

  task automatic skip_fault_case(int port, real lag_ns, int skip_side, int fault_side, int idles);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    string title;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    bit missed;
    bit generating;
    generating = generate_on[port];
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;
    title = $sformatf("SKIP on lane %0d of port %0d, %0d IDLE pairs, then a marker copy on lane %0d at distance 2 with a whole pair behind it, skew %0.2f ns",
                      skip_side, port, idles, fault_side, skew_ns);
    note($sformatf("%0s: sending", title));

    // send e
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);
    model::retire(fr.flow);

    // send the SKIP, the IDLE pairs, the faulty pair and the whole pair
    symbol = traffic::ordered_set(OS_MARKER);
    symbol[131:128] = SYNC_OS ^ 4'b0011;
    lanes[skip_side].push_back(traffic::ordered_set(OS_SKIP));
    for (int i = 0; i < idles; i++) begin
      lanes[0].push_back(traffic::ordered_set(OS_IDLE));
      lanes[1].push_back(traffic::ordered_set(OS_IDLE));
    end
    lanes[fault_side].push_back(symbol);
    lanes[1 - fault_side].push_back(traffic::ordered_set(OS_MARKER));
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    port_raw(port, lanes[0], lanes[1]);

    // send f, a pair, g and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
      model::retire(fr.flow);
    end
    port_marker(port);

    // put the lanes back in step
    lanes[0].delete();
    lanes[1].delete();
    lanes[1 - skip_side].push_back(traffic::ordered_set(OS_SKIP));
    port_raw(port, lanes[0], lanes[1]);

    wait_case(port, sent, lost);
    judge_case(port, title, "efg", sent, lost, failures, missed);
    skip_fault_misses += missed;
    free_lane_lag(port, saved_ppm);
    generate_on[port] = generating;
  endtask

  // Move the lanes of an idle port apart by move_ns, lane 1 later for a positive move, as a
  // drift during a long idle would. The later lane's clock takes one edge late by the whole
  // move, so no SKIP marks it. A lane that runs dry meanwhile sends a SKIP of its own, and the
  // other lane is then held back by as many symbols, which sends a SKIP there. Returns the
  // number of such SKIPs.
  task automatic move_lanes(int port, real move_ns, output int skips);
    int late;
    int dry [2];
    int held [2];
    int extra;
    late = (move_ns > 0.0) ? 1 : 0;
    skips = 0;
    dry = (port == 0) ? port0.dry_skips : port1.dry_skips;
    held = (port == 0) ? port0.skew : port1.skew;
    if (port == 0 && late == 0) begin
      port0.clock0.stretch_ns = -move_ns;
    end else if (port == 0) begin
      port0.clock1.stretch_ns = move_ns;
    end else if (late == 0) begin
      port1.clock0.stretch_ns = -move_ns;
    end else begin
      port1.clock1.stretch_ns = move_ns;
    end
    wait_lane_edges(2 * port + late, 4);
    for (int round = 0; round < 3; round++) begin
      extra = ((port == 0) ? port0.dry_skips[1 - late] : port1.dry_skips[1 - late]) - dry[1 - late] -
              (((port == 0) ? port0.dry_skips[late] : port1.dry_skips[late]) - dry[late]);
      dry = (port == 0) ? port0.dry_skips : port1.dry_skips;
      if (extra == 0) begin
        break;
      end
      if (extra > 0) begin
        held[late] += extra;
      end else begin
        held[1 - late] -= extra;
      end
      skips += (extra > 0) ? extra : -extra;
      if (port == 0) begin
        port0.skew = held;
      end else begin
        port1.skew = held;
      end
      wait_lane_edges(2 * port + late, 4);
    end
  endtask

  // On an idle, aligned port whose lane 1 stands lag_ns behind lane 0, fragment e goes
  // through, and the lanes then move apart by move_ns while the port is idle. A lone MARKER
  // pair meets the new skew, and right behind it, after gap IDLE pairs, comes a pair whose
  // copy on fault_side is read as an abort entry (kind 0) or as a poisoned data entry (1), a
  // whole pair, fragment f, a pair, fragment g and a last pair. The lone pair is a true pair
  // and the corrupted copy has a whole pair right behind it, so e, f and g come out whole.
  int moved_skew_misses = 0;

  task automatic moved_skew_case(int port, real lag_ns, real move_ns, int fault_side, int kind, int gap);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    string title;
    real saved_ppm;
    real skew_ns;
    real moved_ns;
    int skips;
    int failures;
    int lost;
    bit missed;
    bit generating;
    generating = generate_on[port];
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers and send e
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
    sent.push_back(fr.frags[0]);
    send_fragment(fr.frags[0], port);
    model::retire(fr.flow);
    wait_port_quiet(port);
    core_cycles(20);

    // move the lanes apart, then send the lone pair, the faulty pair and the whole pair
    move_lanes(port, move_ns, skips);
    if (port == 0) begin
      port0.forget_markers();
    end else begin
      port1.forget_markers();
    end
    symbol = traffic::ordered_set(OS_MARKER);
    symbol[131:128] = (kind == 0) ? SYNC_OS ^ 4'b0011 : SYNC_DATA ^ 4'b0001;
    if (kind == 1) begin
      model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
    end
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    for (int i = 0; i < gap; i++) begin
      lanes[0].push_back(traffic::ordered_set(OS_IDLE));
      lanes[1].push_back(traffic::ordered_set(OS_IDLE));
    end
    lanes[fault_side].push_back(symbol);
    lanes[1 - fault_side].push_back(traffic::ordered_set(OS_MARKER));
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    port_raw(port, lanes[0], lanes[1]);

    // send f, a pair, g and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
      model::retire(fr.flow);
    end
    port_marker(port);

    // The lone pair is the first marker on each lane since the lanes moved.
    while (((port == 0) ? port0.marker_sent[1].size() : port1.marker_sent[1].size()) == 0 ||
           ((port == 0) ? port0.marker_sent[0].size() : port1.marker_sent[0].size()) == 0) begin
      #2.0;
    end
    moved_ns = ((port == 0) ? port0.marker_sent[1][0] - port0.marker_sent[0][0] :
                port1.marker_sent[1][0] - port1.marker_sent[0][0]) - skew_ns;
    title = $sformatf("lanes of port %0d moved %0.2f ns from a skew of %0.2f ns with %0d SKIPs, a lone pair, %0d IDLE pairs, a marker copy on lane %0d read as %0s, a whole pair",
                      port, moved_ns, skew_ns, skips, gap, fault_side, (kind == 0) ? "an abort entry" : "a poisoned data entry");
    note($sformatf("%0s: sent", title));
    if (moved_ns - move_ns > 1.0 || move_ns - moved_ns > 1.0) begin
      case_fail($sformatf("lanes of port %0d moved %0.2f ns, not %0.2f ns", port, moved_ns, move_ns));
    end

    wait_case(port, sent, lost);
    judge_case(port, title, "efg", sent, lost, failures, missed);
    moved_skew_misses += missed;
    free_lane_lag(port, saved_ppm);
    generate_on[port] = generating;
  endtask

  // After a core reset no skew is measured, so markers pair in the wide window. The copy on
  // side of MARKER pair A has the type of an IDLE and is dropped, so the remaining copy can
  // pair with the other copy of pair B. With between 0, fragment F0 of 48 bytes lies between
  // A and B, and the pair read behind such a pairing holds data on both lanes. With between
  // 1, A, B and C come back to back, and the pair read behind it holds markers on both lanes.
  // Fragments F1 and F2 follow, each behind a pair, and a last pair. The fragment right behind
  // the lost copy (F0, or F1 behind B and C) may be lost. Every later fragment must come out
  // whole, no packet may mix fragments and the port must be aligned after the last pair.
  int wide_window_misses = 0;

  task automatic wide_window_case(int port, int side, int between);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    rse_fragment sent[$];
    rse_frame fr;
    string title;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    bit missed;
    bit generating;
    generating = generate_on[port];
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // set the skew, then clear it in bonding with a core reset
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, random_ns(4.0) - 2.0, skew_ns);
    core_reset_pulse(MIN_RESET_NS);
    wait_ready();
    title = $sformatf("after a core reset, marker copy lost on lane %0d of port %0d with %0s before the next pair, skew %0.2f ns",
                      side, port, (between == 0) ? "a 48-byte fragment" : "nothing", skew_ns);
    note($sformatf("%0s: sending", title));
    failures = model::failures + sink.failures;

    // send A with one copy dropped, then F0 and B, or B and C
    lanes[side].push_back(traffic::ordered_set(OS_IDLE));
    lanes[1 - side].push_back(traffic::ordered_set(OS_MARKER));
    if (between == 1) begin
      for (int i = 0; i < 2; i++) begin
        lanes[0].push_back(traffic::ordered_set(OS_MARKER));
        lanes[1].push_back(traffic::ordered_set(OS_MARKER));
      end
    end
    port_raw(port, lanes[0], lanes[1]);
    if (between == 0) begin
      fr = single_frame(fresh_flow(), 48);
      send_fragment(fr.frags[0], port, FATE_MAYBE, "lost marker");
      model::retire(fr.flow);
      port_marker(port);
    end

    // send F1, a pair, F2 and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      if (i == 0 && between == 1) begin
        send_fragment(fr.frags[0], port, FATE_MAYBE, "lost marker");
      end else begin
        sent.push_back(fr.frags[0]);
        send_fragment(fr.frags[0], port);
      end
      model::retire(fr.flow);
    end
    port_marker(port);
    model::expect_event(EV_ABORT_P0 + port, 0, 1);
    model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);

    wait_case(port, sent, lost);
    judge_case(port, title, (between == 0) ? "12" : "2", sent, lost, failures, missed);
    wide_window_misses += missed;
    free_lane_lag(port, saved_ppm);
    generate_on[port] = generating;
  endtask

  // On an idle, aligned port whose lane 1 stands lag_ns behind lane 0, MARKER pair A, then an
  // IDLE on side read as an abort entry (kind 0) or as a data entry with a wrong header check
  // (1), then pair B, fragment f, a pair, fragment g and a last pair. The pair read behind A
  // is out of step, with the extra entry beside the other lane's copy of B, which is kept and
  // pairs with its own partner. A pair read in the cycle that judges it would take the entry
  // behind the kept copy, so f and g must come out whole.
  int second_pair_misses = 0;

  task automatic second_pair_case(int port, real lag_ns, int side, int kind);
    logic [SYMBOL_BITS-1:0] lanes [2][$];
    logic [SYMBOL_BITS-1:0] symbol;
    rse_fragment sent[$];
    rse_frame fr;
    string title;
    real saved_ppm;
    real skew_ns;
    int failures;
    int lost;
    bit missed;
    bit generating;
    generating = generate_on[port];
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // measure the skew on a pair into empty buffers
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);
    needs_marker[port] = 1'b0;
    failures = model::failures + sink.failures;
    title = $sformatf("an extra %0s entry on lane %0d of port %0d between two marker pairs, skew %0.2f ns",
                      (kind == 0) ? "abort" : "data", side, port, skew_ns);
    note($sformatf("%0s: sending", title));

    // send A, the extra entry and B
    symbol = traffic::ordered_set(OS_IDLE);
    if (kind == 0) begin
      symbol[131:128] = 4'b1001;
    end else begin
      symbol[131:128] = SYNC_DATA;
      symbol[HDR_CHECK_LSB +: 8] = ~header_check(symbol[BEAT_BITS-1:0]);
      model::expect_event(EV_BAD_HEADER_P0 + port, 0, 1);
    end
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    lanes[side].push_back(symbol);
    lanes[1 - side].push_back(traffic::ordered_set(OS_IDLE));
    lanes[0].push_back(traffic::ordered_set(OS_MARKER));
    lanes[1].push_back(traffic::ordered_set(OS_MARKER));
    port_raw(port, lanes[0], lanes[1]);

    // send f, a pair, g and the last pair
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, 128));
      fr.frags[0].marker_before = (i == 1);
      sent.push_back(fr.frags[0]);
      send_fragment(fr.frags[0], port);
      model::retire(fr.flow);
    end
    port_marker(port);

    wait_case(port, sent, lost);
    judge_case(port, title, "fg", sent, lost, failures, missed);
    second_pair_misses += missed;
    free_lane_lag(port, saved_ppm);
    generate_on[port] = generating;
  endtask

  // a fragment lost on the link, then the next frame of the flow
  task automatic lost_case(int missing);
    rse_frame fr;
    rse_frame next;
    int lengths[$];
    lengths = '{48, 48, 100};
    start_flow(30 + missing);
    fr = traffic::frame_of(30 + missing, traffic::random_layout(48), lengths);
    foreach (fr.frags[i]) begin
      if (i == missing) begin
        model::offer(fr.frags[i], FATE_LOST, "not_sent");
      end else begin
        send_fragment(fr.frags[i], i % 2);
      end
    end
    next = single_frame(30 + missing, traffic::range(MIN_LENGTH, MAX_LENGTH));
    send_frame(next, 0);
    note($sformatf("flow %0d: fragment %0d of frame %0d lost, next frame sent", 30 + missing,
                   missing, fr.seq));
    drain(12000);
  endtask

  // The late lane of a port falls EB_DEPTH + 1 symbols behind during two long fragments. One
  // symbol more than the depth covers the phase between the two lane clocks, so the overflow
  // is certain.
  task automatic overflow_case(int port, int late_side);
    rse_frame fr;
    rse_fragment first;
    rse_fragment fg;
    realtime t_start;
    int early_lane;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    first = fr.frags[0];
    send_fragment(first, port);
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    send_fragment(fg, port);
    wait (first.sent_first);
    #(2.0 * LANE_PERIOD_NS);
    t_start = $realtime;
    if (port == 0) begin
      port0.skew[late_side] += EB_DEPTH + 1;
    end else begin
      port1.skew[late_side] += EB_DEPTH + 1;
    end
    needs_marker[port] = 1'b1;
    #(real'(EB_DEPTH + 5) * LANE_PERIOD_NS);
    if (port == 0) begin
      port0.skew[late_side] -= EB_DEPTH + 1;
    end else begin
      port1.skew[late_side] -= EB_DEPTH + 1;
    end
    wait (fg.sent_last);
    #200.0;
    void'(model::widen(port, t_start - 200.0, $realtime, "overflow"));
    early_lane = 2 * port + 1 - late_side;
    model::expect_event(EV_OVERFLOW_L0 + early_lane, 1, 1000);
    model::expect_event(EV_ABORT_P0 + port, 1, 2);
    note($sformatf("overflow: lane %0d held %0d symbols behind", 2 * port + late_side,
                   EB_DEPTH + 1));
    generate_on[port] = 1'b1;
  endtask

  // More fragments than slots while tready stays low. One flow has frame 1 open when the
  // slots run out, and the rest of frame 1 and frames 2 to 16 find no slot. Frame 17 then
  // has the sequence number of frame 1 and arrives long before ageing could close it. It
  // must not complete frame 1, which ends in an error record once ageing is on again.
  task automatic exhaustion_case();
    rse_frame fr;
    rse_frame open;
    rse_frame later[$];
    int lengths[$];
    int flow;
    int sent;
    int waited;
    realtime t_sent;
    write_age(0);

    // open frame 1 of one flow
    flow = fresh_flow();
    start_flow(flow);
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    open = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    send_in_window(open.frags[0], 0);
    wait_out(open.frags[0], 2000);

    // fill every slot with frames of other flows
    sink.mode = sink.READY_LOW;
    sent = 0;
    while (sent < 96) begin
      if (port0.backlog() < 2 || port1.backlog() < 2) begin
        fr = single_frame(fresh_flow(), MIN_LENGTH);
        send_fragment(fr.frags[0], (port0.backlog() <= port1.backlog()) ? 0 : 1,
                      (sent < 60) ? FATE_DELIVER : FATE_MAYBE, (sent < 60) ? "" : "no_slot");
        model::retire(fr.flow);
        sent++;
      end
      #2.0;
    end
    wait_port_quiet(0);
    wait_port_quiet(1);

    // send the rest of frame 1 and frames 2 to 16, which find no slot
    send_fragment(open.frags[1], 0, FATE_LOST, "no_slot");
    for (int k = 2; k <= 16; k++) begin
      later.push_back(single_frame(flow, MIN_LENGTH));
      send_fragment(later[k - 2].frags[0], 0, FATE_LOST, "no_slot");
    end
    wait_port_quiet(0);
    core_cycles(3000);
    sink.mark();
    sink.mode = sink.READY_ALWAYS;
    drain(4000);
    core_cycles(200);
    if (sink.packets < SLOTS || sink.packets > SLOTS + 2) begin
      model::fail($sformatf("%0d fragments held through a long tready low, expected %0d", sink.packets,
                     SLOTS));
    end
    note($sformatf("%0d of 96 fragments kept with tready low", sink.packets));

    // send frame 17, then let ageing close frame 1
    later.push_back(traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths));
    send_in_window(later[15].frags[0], 0);
    send_in_window(later[15].frags[1], 0);
    wait_port_quiet(0);
    note($sformatf("flow %0d: frames %0d to %0d lost for lack of a slot, frame %0d sent with sequence %0d",
                   flow, open.seq, later[14].seq, later[15].seq, later[15].seq % 16));
    core_cycles(200);
    t_sent = $realtime;
    write_age(2);
    waited = 0;
    while (sink.error_end[flow] < t_sent && waited < 3000) begin
      core_cycles(16);
      waited += 16;
    end
    if (sink.error_end[flow] < t_sent) begin
      model::fail($sformatf("flow %0d: no error record for frame %0d", flow, open.seq));
    end
    expect_counter(EV_DROP_DUPLICATE, "frame 17 after frames lost for lack of a slot");
    model::retire(flow);
  endtask

  // Every flow holds a two-fragment frame open while the other flows of its word are admitted,
  // and its fragment 1 then completes the frame. An admitted header must change no other
  // flow's lost flag. Each word goes on one port with its second fragments in reverse order,
  // so that every flow sees an even number of other headers of its word, and a flag bit that
  // each of them inverts is left set.
  task automatic lost_flags_case();
    rse_frame frames[FLOWS];
    int lengths[$];
    int flow;
    int errors;
    realtime t_sent;

    // The first flow of a word waits about 30 fragment times (420 core cycles) for its
    // fragment 1, close to the 516 of an AGE_LIMIT of 2, so the case runs at 8.
    write_age(8);
    lengths = '{MIN_LENGTH, MIN_LENGTH};
    t_sent = $realtime;

    // open the 16 flows of a word, then close them in reverse
    for (int word = 0; word < FLOWS / 16; word++) begin
      for (int b = 0; b < 16; b++) begin
        flow = 16 * word + b;
        frames[flow] = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
        send_fragment(frames[flow].frags[0], word % 2);
      end
      for (int b = 15; b >= 0; b--) begin
        send_fragment(frames[16 * word + b].frags[1], word % 2);
      end
    end
    drain(8000);

    // check for error records
    errors = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (sink.error_end[f] >= t_sent) begin
        errors++;
        if (errors <= 4) begin
          model::fail($sformatf("flow %0d: error record while the other flows of its word were admitted", f));
        end
      end
    end
    note($sformatf("%0d flows: frames held open across the headers of their words, %0d error records",
                   FLOWS, errors));
    check_counters(1'b1);
    write_age(2);
  endtask

  // faults on the links, lost fragments, overflow and exhaustion
  task automatic test_errors();
    logic [31:0] status;
    rse_frame fr;
    real lead_ns;
    real move_ns;
    int case_flow;
    watchdog_ns = 110000.0;
    if (part_name != "" && part_name != "links" && part_name != "markers") begin
      model::fail($sformatf("unknown errors part %0s", part_name));
    end
    reserved_flow[77] = 1'b1;
    reserved_flow[81] = 1'b1;
    reserved_flow[83] = 1'b1;
    for (int f = 140; f < 144; f++) begin
      reserved_flow[f] = 1'b1;
    end
    wait_ready();
    configure(2, 63);

    // Hold a frame open on every flow first. The cases after it need flows that have taken no
    // sequence number, so a core reset then clears the flow records.
    if (part_name == "") begin
      align(3);
      lost_flags_case();
      core_reset_pulse(MIN_RESET_NS);
      wait_ready();
    end

    // send on port 1 without a marker after link-up
    align(1);
    for (int i = 0; i < 3; i++) begin
      fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
      send_fragment(fr.frags[0], 1, FATE_LOST, "unaligned");
      model::retire(fr.flow);
    end
    wait_port_quiet(1);
    reg_read(REG_STATUS, status);
    if (status[2]) begin
      model::fail("port 1 aligned without a marker");
    end
    align(2);
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);

    // inject sync header errors
    for (int bits = 1; bits <= 2; bits++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        inject_sync(lane, bits, 1'b1);
        inject_sync(lane, bits, 1'b0);
      end
      inject_sync(1, bits, 1'b1, 1);
      inject_sync(3, bits, 1'b1, 1);
    end
    inject_ordered_set_error(0);
    inject_ordered_set_error(1);

    // send header faults, a marker inside a fragment and misplaced markers
    for (int kind = 0; kind < 4; kind++) begin
      bad_header_case(kind % 2, kind);
      #(200.0 + random_ns(200.0));
    end
    short_fragment_case(0);
    #300.0;
    short_fragment_case(1);
    #300.0;
    for (int kind = 0; kind < 3; kind++) begin
      misaligned_marker_case(kind % 2, kind);
      #300.0;
    end
    lone_marker_case(0);
    #300.0;
    lone_marker_case(1);
    #300.0;
    // Part markers alone sends the one-lane faults beside a marker pair.
    for (int kind = 0; kind < 5 && part_name == "markers"; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        one_lane_case(lane / 2, lane % 2, kind);
      end
    end
    for (int lane = 0; lane < LANES && part_name == "markers"; lane++) begin
      restored_skew_case(lane / 2, lane % 2);
    end

    // Part markers also sends one-lane entries ahead of the pair that realigns the port.
    for (int filler = 0; filler < 3 && part_name == "markers"; filler++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        abort_ahead_case(lane / 2, lane % 2, filler);
      end
    end
    for (int i = 0; i < 8 && part_name == "markers"; i++) begin
      extra_entry_case(i % 2, i / 2);
    end
    if (part_name == "markers") begin
      note($sformatf("one-lane entries ahead of a realigning pair: %0d of 12 abort entry cases and %0d of 8 extra entry cases lost or mixed a fragment",
                     abort_ahead_misses, extra_entry_misses));
    end

    // move lane 1 between a pair and a faulty pair
    // The faulty pair then arrives 2 to 3 core cycles above the marker skew,
    // inside the window in which both of its entries are dropped.
    for (int i = 0; i < 4 && part_name == "markers"; i++) begin
      moved_phase_case(1 - i / 2, i % 2, -(i % 2));
    end
    if (part_name == "markers") begin
      note($sformatf("faulty pairs above the marker skew: %0d of 4 cases lost or mixed a fragment",
                     moved_phase_misses));
    end

    // lose one copy of a pair ahead of 0 to 3 IDLE pairs, with the lanes apart and in step
    if (part_name == "markers") begin
      case_flow = fresh_flow();
    end
    for (int i = 0; i < 32 && part_name == "markers"; i++) begin
      lost_copy_case((i / 2) % 2, i % 2, (i / 4) % 4, (i < 16) ? random_ns(13.0) - 6.5 : 0.0, case_flow);
    end
    if (part_name == "markers") begin
      note($sformatf("lost marker copies: %0d of 32 cases lost or mixed a fragment", lost_copy_misses));
    end

    // read a marker copy as an abort entry after a SKIP on one lane
    for (int i = 0; i < 8 && part_name == "markers"; i++) begin
      skip_abort_case(i % 2, (i / 2) % 2, i / 4, case_flow);
    end
    if (part_name == "markers") begin
      note($sformatf("abort entries after a SKIP: %0d of 8 cases lost or mixed a fragment", skip_abort_misses));
      model::retire(case_flow);
    end

    // overflow each lane in turn with a skew beyond EB_DEPTH symbols
    overflow_case(1, 1);
    overflow_case(0, 0);
    overflow_case(1, 0);
    overflow_case(0, 1);
    #300.0;
    traffic_off();
    drain(6000);

    // lose nothing of a flow while the ports discard, from a settled link loss count
    if (part_name != "markers") begin
      wait_ageing();
      lane_reset_loss_case(3, 1'b1, 192, '{44, 45, 46, 47});
      lane_reset_loss_case(0, 1'b0, MAX_LENGTH, '{48, 49, 50, 51});
      saturated_loss_case(3, '{52, 53, 54, 55});
      saturated_loss_case(16, '{56, 57, 58, 59});
    end

    // The cases below take a fresh flow for each fragment. The wide window cases come first,
    // and their core resets clear the flow records and free the fresh flows. A core reset
    // also clears the counters, so check them and what the model still holds before.
    if (part_name == "markers") begin
      wait_ageing();
      model::final_check(1'b1);
      check_counters(1'b1);
    end

    // lose a marker copy after a core reset, while the wide window is open
    for (int i = 0; i < 4 && part_name == "markers"; i++) begin
      wide_window_case(i % 2, (i / 2 + i) % 2, i / 2);
    end
    if (part_name == "markers") begin
      note($sformatf("lost marker copies in the wide window: %0d of 4 cases lost or mixed a fragment",
                     wide_window_misses));
    end

    // Put a SKIP on one lane between fragment e and a faulty pair with a whole pair behind it.
    // The first case leads by 5.7 ns on lane 1 of port 0, with the SKIP on lane 1 and the
    // corrupted copy on lane 0. The rest vary the sides, the leading lane and the IDLE pair,
    // with leads a quarter core cycle apart.
    for (int i = -1; i < 16 && part_name == "markers"; i++) begin
      if (i < 0) begin
        skip_fault_case(0, -5.7, 1, 0, 0);
      end else begin
        lead_ns = 5.7 - 0.235 * real'((i + i / 4) % 4);
        skip_fault_case((i / 2 + i / 8) % 2, ((i / 4) % 2 == 1) ? lead_ns : -lead_ns, i % 2, (i / 2) % 2,
                        (i / 8) % 2);
      end
    end
    if (part_name == "markers") begin
      note($sformatf("faulty pairs after a SKIP on one lane since the last pair read: %0d of 17 cases lost or mixed a fragment",
                     skip_fault_misses));
    end

    // Move the lanes apart while the port is idle, then send a lone pair with a faulty pair and
    // a whole pair right behind it. Moves of 4.5 ns leave the new skew within the window of
    // the old one, and moves of 10.4 to 11.9 ns put it outside, in steps of about half a core
    // cycle for the poisoned data copies.
    for (int i = 0; i < 16 && part_name == "markers"; i++) begin
      move_ns = (i < 4) ? 4.5 : (i < 8) ? 11.0 : 10.4 + 0.5 * real'((i - 8) / 2);
      if (i % 2 == 1) begin
        move_ns = -move_ns;
      end
      if (i < 8) begin
        moved_skew_case((i + i / 4) % 2, -move_ns / 2.0, move_ns, (i / 2) % 2, (i < 4) ? (i / 2) % 2 : 0, (i / 4) % 2);
      end else begin
        moved_skew_case(i % 2, -move_ns / 2.0, move_ns, ((i < 14) == (move_ns > 0.0)) ? 1 : 0, 1, (i < 14) ? 0 : 1);
      end
    end
    if (part_name == "markers") begin
      note($sformatf("faulty pairs right behind a lone pair at a moved skew: %0d of 16 cases lost or mixed a fragment",
                     moved_skew_misses));
    end

    // put an extra entry on one lane between two marker pairs
    for (int i = 0; i < 4 && part_name == "markers"; i++) begin
      second_pair_case(i % 2, (i % 2 == 1) ? 5.0 : -5.0, i % 2, i / 2);
    end
    if (part_name == "markers") begin
      note($sformatf("extra entries between two marker pairs: %0d of 4 cases lost or mixed a fragment",
                     second_pair_misses));
    end

    // lose fragments, send a duplicate and run out of slots
    if (part_name == "") begin
      lost_case(1);
      lost_case(0);
      duplicate_case(41);
      jump_ahead_case(77);
      late_copy_case(62);
      late_fragment_case(fresh_flow());
      overrun_case();
      idle_copies_case();
      jump_window_case();
      overrun_wrap_case();
      copy_beside_parked_case();
      late_after_overrun_case();
      link_loss_case(1'b0);
      link_loss_case(1'b1);
      long_loss_case(81, 0, 1'b0);
      long_loss_case(83, 1, 1'b1);
      short_loss_case('{140, 141, 142, 143});
      lane_loss_case();
      exhaustion_case();

      // discard fragments with ENABLE low
      write_enable(1'b0);
      for (int i = 0; i < 4; i++) begin
        fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
        send_frame(fr, i % 2);
        model::retire(fr.flow);
      end
      wait_port_quiet(0);
      wait_port_quiet(1);
      core_cycles(300);
      write_enable(1'b1);
      traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
      #600.0;
      traffic_off();
      drain(6000);
    end
    wait_ageing();
    finish_run(1'b1, 1'b1);
  endtask

  // a 64-fragment fill that fails if a reset leaked a slot
  task automatic slot_check();
    rse_frame fr;
    sink.mode = sink.READY_LOW;
    for (int i = 0; i < SLOTS; i++) begin
      fr = single_frame(fresh_flow(), MIN_LENGTH);
      send_frame(fr, i % 2);
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    core_cycles(300);
    sink.mode = sink.READY_ALWAYS;
    drain(3000);
    note("all 64 slots filled and drained");
  endtask

  // wait for rising edges of one lane clock
  task automatic wait_lane_edges(int lane, int count);
    repeat (count) begin
      case (lane)
        0: @(posedge lane0_clk);
        1: @(posedge lane1_clk);
        2: @(posedge lane2_clk);
        default: @(posedge lane3_clk);
      endcase
    end
  endtask

  // One lane reset alone during a fragment, after bonding has its header. The pin falls
  // delay_ns after the given number of lane edges past the fragment's first symbol.
  task automatic lane_reset_case(int lane, real delay_ns, int edges = 0);
    rse_frame fr;
    rse_fragment fg;
    logic [31:0] status;
    realtime t_assert;
    realtime t_release;
    int port;
    port = lane / 2;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    send_fragment(fg, port);
    if (port == 0) begin
      port0.send_idle(24);
    end else begin
      port1.send_idle(24);
    end
    needs_marker[port] = 1'b1;
    wait (fg.sent_first);
    wait_lane_edges(lane, edges);
    #(delay_ns);
    t_assert = $realtime;
    reset_pulse(1'b0, 1'b0, LANES'(1 << lane), MIN_RESET_NS);
    t_release = $realtime;

    // read STATUS in the first cfg_clk cycle after the release
    reg_read(REG_STATUS, status);
    if (status[1 + port]) begin
      model::fail($sformatf("port %0d still aligned after a reset of lane %0d", port, lane));
    end
    if (!status[0]) begin
      model::fail($sformatf("READY fell in a reset of lane %0d", lane));
    end
    wait_port_quiet(port);
    #100.0;
    void'(model::widen(port, t_assert - 150.0, t_release + 150.0, "lane reset"));
    model::expect_event(EV_ABORT_P0 + port, 1, 1);
    note($sformatf("lane %0d reset %0d edges and %0.1f ns into %0s", lane, edges, delay_ns,
                   model::describe(fg)));
    generate_on[port] = 1'b1;
    core_cycles(traffic::range(100, 300));
  endtask

  // a marker pair in the first lane cycles after a reset may be missed
  task automatic lane_reset_marker_case(int lane);
    rse_frame fr;
    int port;
    port = lane / 2;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);
    #(200.0 + random_ns(LANE_PERIOD_NS));
    reset_pulse(1'b0, 1'b0, LANES'(1 << lane), MIN_RESET_NS);
    fr = single_frame(fresh_flow(), traffic::range(MIN_LENGTH, MAX_LENGTH));
    fr.frags[0].marker_before = 1'b1;
    send_fragment(fr.frags[0], port, FATE_MAYBE, "lane reset");
    model::retire(fr.flow);
    needs_marker[port] = 1'b1;
    generate_on[port] = 1'b1;
    note($sformatf("marker in the first cycle after a reset of lane %0d", lane));
    core_cycles(traffic::range(300, 500));
  endtask

  // Core reset during a fragment, then an access in the first cfg_clk cycle after it. The pin
  // falls delay_ns after the given number of lane 0 edges past the fragment's first symbol.
  task automatic core_reset_case(real delay_ns, int access, int edges = 0);
    rse_frame fr;
    rse_fragment fg;
    realtime t_release;
    logic [31:0] data;
    int word;
    generate_on[0] = 1'b0;
    wait_port_quiet(0);
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    send_fragment(fg, 0);
    wait (fg.sent_first);
    wait_lane_edges(0, edges);
    #(delay_ns);
    core_reset_pulse(MIN_RESET_NS);
    t_release = core_release_time;
    word = traffic::range(0, 255);
    case (access)
      0: begin
        reg_read(REG_TABLE + 12'(4 * word), data);
        if (data !== model::table_word(word)) begin
          model::fail($sformatf("TABLE %0d reads %h after a core reset, written %h", word, data,
                         model::table_word(word)));
        end
      end
      1: reg_expect(REG_COUNTER + 12'(4 * EV_FRAG_IN), 32'd0, "FRAG_IN after a core reset");
      default: begin
        reg_read(REG_STATUS, data);
        if (data[2:0] !== 3'b000) begin
          model::fail($sformatf("STATUS %h in the first cycle after a core reset, expected 0", data));
        end
      end
    endcase
    note_offer($sformatf("access %0d after a core reset", access));
    if (access < 2 && axil.ar_time < t_release + real'(FLOW_CLEAR_CYCLES) * core_period_ns) begin
      model::fail($sformatf("core-side read accepted %0.1f ns after the core reset, before the flow clear",
                     axil.ar_time - t_release));
    end
    wait_ready();
    reg_expect(REG_CTRL, 32'd1, "CTRL after a core reset");
    note($sformatf("core reset %0d edges and %0.1f ns into a fragment, access %0d", edges, delay_ns,
                   access));
    relink(3);
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #600.0;
    traffic_off();
    drain(4000);
  endtask

  // accesses of each kind whose core side finished before a core reset acted, and whose
  // response was still to come when the pin fell
  int finished_cases [4] = '{0, 0, 0, 0};

  // Core reset in a chosen core cycle after a core-side access is offered: a TABLE read or
  // write, a counter read or a counter clear. The access must be neither accepted nor
  // answered between the reset and READY. The same access is timed twice without a reset
  // first. When it would have been answered by the third core_clk edge after the pin falls,
  // its core side finished before the reset acted, because a cfg_clk register takes a core
  // value only on the edge after it changed. That access must then complete at once.
  task automatic core_reset_access_case(int cycles, int kind);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] reference_data;
    logic [AXIL_ADDR_BITS-1:0] addr;
    realtime t_release;
    realtime t_refused;
    realtime t_accepted;
    realtime t_answered;
    realtime t_third;
    realtime t_undisturbed;
    realtime last_offer;
    real latency;
    real sample_ns;
    bit finished;
    bit write;
    int word;
    word = traffic::range(0, 255);
    old_word = model::table_word(word);
    value = random_word(63);
    write = (kind == 1) || (kind == 3);
    case (kind)
      0, 1: addr = REG_TABLE + 12'(4 * word);
      2: addr = REG_COUNTER + 12'(4 * traffic::range(0, EVENTS - 1));
      default: begin
        addr = REG_CLEAR;
        value = 32'd1;
      end
    endcase

    // time the access without a reset, a TABLE write with the word it holds
    latency = 0.0;
    for (int i = 0; i < 2; i++) begin
      side_access(write, addr, (kind == 1) ? old_word : value);
      wait (side_done || axil.failures != 0);
      if (axil.answer_seen_time - axil.offer_time > latency) begin
        latency = axil.answer_seen_time - axil.offer_time;
      end
      reference_data = side_data;
    end
    if (kind == 3) begin
      model::clear_counters();
    end

    // offer it again and reset the core in the chosen cycle
    last_offer = axil.offer_time;
    side_access(write, addr, value);
    wait (axil.offer_time != last_offer);
    core_cycles(cycles);
    #0.1;
    t_third = 0.0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        t_third = $realtime;
      end
    join_none
    core_reset_pulse(MIN_RESET_NS);
    t_release = core_release_time;
    t_refused = reset_assert_time + 4.0 * core_period_ns;
    wait (side_done || axil.failures != 0);
    t_accepted = write ? axil.aw_seen_time : axil.ar_seen_time;
    t_answered = axil.answer_seen_time;

    // Allow the response up to the cfg_clk edge after the third core_clk edge, one edge
    // looser than the interface, where the fabric takes it.
    sample_ns = axil.sample_fraction * axil.period_ns;
    t_undisturbed = axil.offer_time + latency;
    finished = t_undisturbed <= t_third + sample_ns + 0.05;
    if (finished && t_undisturbed - sample_ns > reset_assert_time) begin
      finished_cases[kind]++;
    end
    if (finished) begin
      if (!side_done) begin
        model::fail($sformatf("access to %h whose core side finished %0d cycles into a core reset did not complete",
                       addr, cycles));
      end else if (t_answered > t_third + core_period_ns + sample_ns + 0.05) begin
        model::fail($sformatf("access to %h whose core side finished before a core reset answered %0.1f ns after the third core_clk edge, %0.1f ns after the pin fell",
                       addr, t_answered - t_third, t_answered - reset_assert_time));
      end else if (side_resp !== RESP_OKAY) begin
        model::fail($sformatf("access to %h whose core side finished before a core reset: response %0d",
                       addr, side_resp));
      end else if (kind == 2 && side_data !== reference_data) begin
        model::fail($sformatf("counter read at %h whose core side finished before a core reset gave %h, expected %h",
                       addr, side_data, reference_data));
      end
    end
    if (t_accepted > t_refused + 2.0 * core_period_ns &&
        t_accepted < t_release + real'(FLOW_CLEAR_CYCLES) * core_period_ns) begin
      model::fail($sformatf("core-side access to %h accepted %0.1f ns after the pin fell, before READY",
                     addr, t_accepted - reset_assert_time));
    end
    // An access whose core side finished before the reset acted may still be answered, raised
    // by the third core_clk edge after the pin falls and taken on the next cfg_clk edge.
    if (t_answered > t_refused + core_period_ns &&
        t_answered < t_release + real'(FLOW_CLEAR_CYCLES) * core_period_ns) begin
      model::fail($sformatf("access to %h across a core reset answered %0.1f ns after the pin fell, before READY",
                     addr, t_answered - reset_assert_time));
    end
    wait_ready();
    if (kind < 2) begin
      reg_read(REG_TABLE + 12'(4 * word), data);
      if (write) begin
        if (data !== old_word && data !== value) begin
          model::fail($sformatf("TABLE %0d is %h after a write across a core reset, neither %h nor %h",
                         word, data, old_word, value));
        end
        if (finished && data !== value) begin
          model::fail($sformatf("TABLE %0d is %h after a write that finished before a core reset, written %h",
                         word, data, value));
        end
        model::note_table_write(word, $realtime, $realtime, data);
      end else if (data !== old_word) begin
        model::fail($sformatf("TABLE %0d is %h after a core reset, written %h", word, data, old_word));
      end
    end
    note($sformatf("core reset %0d cycles after a %0s of %h was offered, taken %0.1f ns and answered %0.1f ns from the release, %0.1f ns without a reset",
                   cycles, write ? "write" : "read", addr, t_accepted - t_release, t_answered - t_release,
                   latency));
  endtask

  // A cfg-side access meets a core reset. The cfg domain runs through it, so the access is
  // answered while the core is still in reset.
  task automatic core_reset_cfg_access_case(int kind, int cycles);
    logic [31:0] expected;
    logic [AXIL_ADDR_BITS-1:0] addr;
    realtime last_offer;
    int k;
    k = traffic::range(0, 9);
    case (kind)
      0: begin
        addr = REG_KEY + 12'(4 * k);
        expected = run_key[KEY_BITS-1-32*k -: 32];
      end
      1: begin
        addr = REG_CTRL;
        expected = 32'd1;
      end
      default: begin
        addr = REG_STATUS;
        expected = 32'd0;
      end
    endcase

    // offer the access, then reset the core in a chosen core cycle
    last_offer = axil.offer_time;
    if (kind == 2) begin
      fork
        core_reset_pulse(MIN_RESET_NS);
      join_none
      core_cycles(cycles + 8);
      side_access(1'b0, addr, '0);
    end else begin
      side_access(kind == 1, addr, expected);
      wait (axil.offer_time != last_offer);
      core_cycles(cycles);
      #0.1;
      fork
        core_reset_pulse(MIN_RESET_NS);
      join_none
      #0.1;
    end

    // check the answer and its time
    wait (side_done || axil.failures != 0);
    if (axil.answer_seen_time > reset_assert_time + MIN_RESET_NS) begin
      model::fail($sformatf("access to %h answered %0.1f ns after a core reset ended, while cfg_clk should run through it",
                     addr, axil.answer_seen_time - reset_assert_time - MIN_RESET_NS));
    end
    if (side_resp !== RESP_OKAY) begin
      model::fail($sformatf("access to %h in a core reset: response %0d", addr, side_resp));
    end
    if (kind != 1 && side_data !== expected) begin
      model::fail($sformatf("read of %h in a core reset gave %h, expected %h", addr, side_data, expected));
    end
    wait (reset_done);
    wait_ready();
    reg_expect(REG_CTRL, 32'd1, "CTRL after a core reset met a cfg-side access");
    note($sformatf("core reset %0d cycles into a cfg-side access to %h", cycles, addr));
  endtask

  // every reset pin at once for the minimum length, mid-payload, all released together
  task automatic all_resets_case();
    rse_frame fr;
    rse_fragment fg;
    logic [31:0] status;
    generate_on[0] = 1'b1;
    wait_port_quiet(1);
    fr = single_frame(fresh_flow(), MAX_LENGTH);
    fg = fr.frags[0];
    send_fragment(fg, 1);
    wait (fg.sent_first);
    #(4.0 * LANE_PERIOD_NS);
    reset_pulse(1'b1, 1'b1, '1, MIN_RESET_NS);

    // read STATUS in the first cfg_clk cycle after the release
    reg_read(REG_STATUS, status);
    note_offer("STATUS read after every reset");
    if (status[2:0] !== 3'b000) begin
      model::fail($sformatf("STATUS %h in the first cycle after every reset, expected 0", status));
    end
    reg_expect(REG_CTRL, 32'd0, "CTRL after every reset");
    reg_expect(REG_AGE, 32'd16, "AGE_LIMIT after every reset");
    reg_expect(REG_KEY, 32'd0, "KEY0 after every reset");
    wait_ready();
    reconfigure();
    note("every reset together for the minimum length");
    relink(3);
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #800.0;
    traffic_off();
    drain(4000);
  endtask

  // Cfg reset in a chosen cycle of an access to a KEY word (target 0), a TABLE word (1) or
  // the counters (2, a counter read or a COUNTER_CLEAR). The cycles are cfg_clk cycles after
  // the address is accepted, or core_clk cycles after it is offered when core_steps is set.
  task automatic cfg_reset_access_case(int cycles, bit write, int target, bit core_steps = 1'b0);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [AXIL_ADDR_BITS-1:0] addr;
    realtime last_offer;
    longint old_count;
    bit table_access;
    int word;
    int count;
    word = traffic::range(0, 255);
    table_access = target == 1;
    case (target)
      0: addr = REG_KEY + 12'(4 * traffic::range(0, 9));
      1: addr = REG_TABLE + 12'(4 * word);
      default: addr = write ? REG_CLEAR : REG_COUNTER + 12'(4 * EV_FRAG_IN);
    endcase
    old_word = model::table_word(word);
    old_count = model::count_hi[EV_FRAG_IN];
    value = (target == 2) ? 32'd1 : random_word(63);
    if (core_steps) begin
      last_offer = axil.offer_time;
      side_access(write, addr, value);
      wait (axil.offer_time != last_offer);
      core_cycles(cycles);
      #0.1;
    end else begin
      count = write ? axil.aw_count : axil.ar_count;
      side_access(write, addr, value);
      wait ((write ? axil.aw_count : axil.ar_count) != count);
      repeat (cycles) @(posedge cfg_clk_out);
      #(random_ns(2.0 * core_period_ns));
    end
    reset_pulse(1'b0, 1'b1, '0, MIN_RESET_NS);

    // access in the first cycle after the reset
    reg_write(REG_CTRL, 32'd1);
    note_offer("CTRL write after a cfg reset");
    model::enable = 1'b1;
    reg_expect(REG_CTRL, 32'd1, "CTRL written in the first cycle after a cfg reset");
    reg_expect(REG_AGE, 32'd16, "AGE_LIMIT after a cfg reset");
    reg_expect(REG_KEY + 12'h24, 32'd0, "KEY9 after a cfg reset");
    if (table_access) begin
      reg_read(REG_TABLE + 12'(4 * word), data);
      if (write && data !== old_word && data !== value) begin
        model::fail($sformatf("TABLE %0d is %h after a write across a cfg reset, neither %h nor %h",
                       word, data, old_word, value));
      end
      if (!write && data !== old_word) begin
        model::fail($sformatf("TABLE %0d is %h after a cfg reset, written %h", word, data, old_word));
      end
      model::note_table_write(word, $realtime, $realtime, data);
    end

    // A COUNTER_CLEAR passed to the core side may or may not take effect, so the counters
    // are cleared again to keep the model exact.
    if (target == 2) begin
      reg_read(REG_COUNTER + 12'(4 * EV_FRAG_IN), data);
      if (longint'(data) != old_count && !(write && data == 32'd0)) begin
        model::fail($sformatf("FRAG_IN reads %0d after a cfg reset met a %0s, expected %0d%0s", data,
                       write ? "COUNTER_CLEAR" : "counter read", old_count, write ? " or 0" : ""));
      end
      reg_write(REG_CLEAR, 32'd1);
      model::clear_counters();
    end
    reconfigure();
    note($sformatf("cfg reset %0d %0s cycles into a %0s %0s", cycles, core_steps ? "core" : "cfg",
                   (target == 0) ? "key" : (target == 1) ? "table" : "counter",
                   write ? ((target == 2) ? "clear" : "write") : "read"));
  endtask

  // a read held through a cfg reset is taken only after it
  task automatic cfg_reset_held_case();
    realtime t_release;
    cfg_rst_n = 1'b0;
    model::cfg_reset($realtime);
    #20.0;
    axil.hold_through_reset = 1'b1;
    side_access(1'b0, REG_AGE, '0);
    #(MIN_RESET_NS - 20.0);
    cfg_rst_n = 1'b1;
    t_release = $realtime;
    wait (side_done || axil.failures != 0);
    axil.hold_through_reset = 1'b0;
    if (side_data !== 32'd16 || side_resp !== RESP_OKAY) begin
      model::fail($sformatf("read held through a cfg reset gave %h, response %0d", side_data,
                     side_resp));
    end
    if (axil.ar_time < t_release) begin
      model::fail("read held through a cfg reset was accepted in reset");
    end
    reconfigure();
    note("read held through a cfg reset");
  endtask

  // Cfg reset while traffic runs on both ports. ENABLE and the key are back once reconfigure
  // ends, and what was sent in between may be discarded or steered by the reset key.
  task automatic cfg_reset_traffic_case();
    logic [31:0] status;
    realtime t_assert;
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #(600.0 + random_ns(200.0));
    enable_unknown = 1'b1;
    t_assert = $realtime;
    reset_pulse(1'b0, 1'b1, '0, MIN_RESET_NS);
    reg_read(REG_STATUS, status);
    note_offer("STATUS read after a cfg reset");
    if (status[2:0] !== 3'b111) begin
      model::fail($sformatf("STATUS %h after a cfg reset during traffic, expected ready and aligned",
                     status));
    end
    reg_expect(REG_CTRL, 32'd0, "CTRL after a cfg reset during traffic");
    reconfigure();
    core_cycles(20);
    enable_unknown = 1'b0;
    void'(model::widen(-1, t_assert - 400.0, $realtime, "cfg reset", 1'b1));
    note("cfg reset during traffic");
    #600.0;
    traffic_off();
  endtask

  // Resets at the minimum length from a random point in traffic, one pin alone or several
  // asserted and released together, or overlapping when stagger is set. What the reset
  // ports were sending is uncertain until they realign.
  task automatic random_reset_case(bit core, bit cfg, logic [LANES-1:0] lanes, bit stagger);
    logic [31:0] status;
    realtime t_assert;
    int reset_ports;
    int relink_ports;
    reset_ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (lanes[2 * port] || lanes[2 * port + 1]) begin
        reset_ports |= 1 << port;
      end
    end
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #(200.0 + random_ns(400.0));
    enable_unknown = cfg;
    t_assert = $realtime;
    if (stagger) begin
      staggered_reset(core, cfg, lanes);
    end else begin
      reset_pulse(core, cfg, lanes, MIN_RESET_NS);
    end

    // read STATUS in the first cfg_clk cycle after the last release
    reg_read(REG_STATUS, status);
    note_offer("STATUS read after a random reset");
    if (status[0] !== !core) begin
      model::fail($sformatf("STATUS.READY is %b in the first cycle after a reset with core %0d",
                     status[0], core));
    end
    for (int port = 0; port < PORTS; port++) begin
      if ((core || reset_ports[port]) && status[1 + port]) begin
        model::fail($sformatf("port %0d still aligned after its reset", port));
      end
    end

    // settle the domains that were reset
    if (!core) begin
      for (int port = 0; port < PORTS; port++) begin
        if (reset_ports[port]) begin
          generate_on[port] = 1'b0;
        end
      end
    end
    reg_expect(REG_CTRL, cfg ? 32'd0 : 32'd1, "CTRL after a random reset");
    if (cfg) begin
      reg_expect(REG_AGE, 32'd16, "AGE_LIMIT after a random reset");
      reconfigure();
      core_cycles(20);
      enable_unknown = 1'b0;
    end
    if (core) begin
      wait_ready();
      relink_ports = 3;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (reset_ports[port]) begin
          wait_port_quiet(port);
          void'(model::widen(port, t_assert - 150.0, $realtime, "lane reset"));
          model::expect_event(EV_ABORT_P0 + port, 0, 1);
        end
      end
      if (reset_ports != 0) begin
        model::link_lost(t_assert - 150.0);
      end
      if (cfg) begin
        void'(model::widen(-1, t_assert - 400.0, $realtime, "cfg reset", 1'b1));
      end
      relink_ports = reset_ports;
    end
    if (relink_ports != 0) begin
      relink(relink_ports);
    end
    note($sformatf("random reset: core %0d cfg %0d lanes %b, %0s", core, cfg, lanes,
                   stagger ? "staggered, 50 to 70 ns each" : $sformatf("%0.1f ns together", MIN_RESET_NS)));
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #400.0;
    traffic_off();
    drain(6000);

    // let ageing close every record, so that no open record reads the loss from before
    if (model::link_unknown) begin
      wait_ageing();
      model::link_settled();
      note("link loss count settled");
    end
  endtask

  // One group of reset cases. Each case task is called from one place in a loop over the
  // case list, because the simulator copies a task into every caller and a copy for each
  // case made the bench slow to compile.
  task automatic reset_part(string part);
    real delays[$];
    int lanes[$];
    int numbers[$];
    int kinds[$];
    logic [5:0] pins[$];
    case (part)
      "lane": begin
        traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
        for (int lane = 0; lane < LANES; lane++) begin
          lanes.push_back(lane);
          delays.push_back(2.5 * LANE_PERIOD_NS + random_ns(LANE_PERIOD_NS));
          lanes.push_back(lane);
          delays.push_back(5.0 * LANE_PERIOD_NS + random_ns(LANE_PERIOD_NS));
        end
        for (int k = 0; k < 8; k++) begin
          lanes.push_back(1);
          delays.push_back(3.0 * LANE_PERIOD_NS + real'(k) * core_period_ns);
        end
        foreach (lanes[i]) begin
          lane_reset_case(lanes[i], delays[i]);
        end
        for (int i = 0; i < 2 * LANES; i++) begin
          lane_reset_marker_case(i / 2);
        end
        traffic_off();
        drain(8000);
        slot_check();
      end
      "core": begin
        traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
        #400.0;
        delays = '{1.0 * LANE_PERIOD_NS + random_ns(LANE_PERIOD_NS),
                   5.0 * LANE_PERIOD_NS + random_ns(LANE_PERIOD_NS), 2.0 * LANE_PERIOD_NS};
        foreach (delays[access]) begin
          core_reset_case(delays[access], access);
        end
        numbers = '{0, 1, 2, 3, 4, 5, 0, 2, 4, traffic::range(0, 8), traffic::range(0, 8)};
        kinds = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 3};
        foreach (numbers[i]) begin
          core_reset_access_case(numbers[i], kinds[i]);
        end
        for (int kind = 0; kind < 3; kind++) begin
          core_reset_cfg_access_case(kind, traffic::range(0, 2));
        end
        relink(3);
        all_resets_case();
      end
      "cfg": begin
        for (int i = 0; i < 10; i++) begin
          cfg_reset_access_case((i < 8) ? i / 2 : i - 8, i % 2, (i < 8) ? 1 : 0);
        end
        cfg_reset_held_case();
        cfg_reset_traffic_case();
        drain(6000);
      end
      "random": begin

        // list core, cfg and lane pins: each alone, then together, then overlapping
        pins = '{6'b10_0000, 6'b01_0000, 6'b00_0001, 6'b00_0010, 6'b00_0100, 6'b00_1000, 6'b11_1111,
                 6'b11_0000, {2'b10, 4'(traffic::range(1, 15))}, {2'b01, LANES'(1 << traffic::range(0, 3))},
                 {2'b00, traffic::chance(50) ? 4'b0011 : 4'b1100}, {2'b00, traffic::chance(50) ? 4'b1001 : 4'b0110}};
        for (int i = 0; i < 6; i++) begin
          pins.push_back(pins[6 + i]);
        end
        foreach (pins[i]) begin
          random_reset_case(pins[i][5], pins[i][4], pins[i][3:0], i >= 12);
        end
      end
      default: begin
        model::fail($sformatf("unknown reset part %0s", part));
      end
    endcase
  endtask

  // each reset alone and together at the minimum length, one part or all four
  task automatic test_resets();
    string parts[$];
    watchdog_ns = (part_name == "") ? 150000.0 : 60000.0;
    wait_ready();
    configure(2, 63);
    align(3);
    parts = '{part_name};
    if (part_name == "") begin
      parts = '{"lane", "core", "cfg", "random"};
    end
    foreach (parts[i]) begin
      reset_part(parts[i]);
    end
    wait_ageing();
    finish_run(1'b1, 1'b0);
  endtask

  // A reset in each core cycle of a transfer between clocks: the write pointer of a lane
  // buffer crossing to core_clk and its read pointer crossing back, then a TABLE access
  // crossing from cfg_clk to the core.
  task automatic test_reset_crossings();
    watchdog_ns = 140000.0;
    if (part_name != "" && part_name != "pointers" && part_name != "table") begin
      model::fail($sformatf("unknown reset_crossings part %0s", part_name));
    end
    wait_ready();
    configure(2, 63);
    align(3);
    if (part_name != "table") begin
      crossing_pointers();
      crossing_sync_errors();
    end
    if (part_name != "pointers") begin
      crossing_table();
    end
    relink(3);
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    #600.0;
    traffic_off();
    drain(6000);
    wait_ageing();
    finish_run(1'b1, 1'b0);
  endtask

  // sweep lane and core resets over the pointer crossings
  task automatic crossing_pointers();
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);

    // sweep a lane reset over the pointer round trip of one lane on each port
    for (int i = 0; i < 42; i++) begin
      lane_reset_case(1 + i % 2, 0.1 + real'(i / 2) * core_period_ns, 3);
    end
    note("lane resets over 21 core cycles of the pointer round trip done");

    // sweep a core reset over the write pointer crossing of lane 0
    for (int k = 0; k < 8; k++) begin
      core_reset_case(0.1 + real'(k) * core_period_ns, 2, 3);
    end
    note("core resets over 8 core cycles of the write pointer crossing done");
    traffic_off();
    drain(6000);
  endtask

  // Sweep core and cfg resets over a TABLE access crossing to the core. The core reset also
  // meets a counter read and a COUNTER_CLEAR, which cross the same way. The core reset runs
  // four cycles past the others, up to the cycles in which the slowest access is answered.
  task automatic crossing_table();
    finished_cases = '{0, 0, 0, 0};
    for (int i = 0; i < 80; i++) begin
      core_reset_access_case(i / 4, i % 4);
    end
    foreach (finished_cases[kind]) begin
      if (finished_cases[kind] == 0) begin
        model::fail($sformatf("no core reset in the sweep fell between the core side and the response of an access of kind %0d",
                       kind));
      end
    end
    note($sformatf("core resets between the core side and the response: %0d TABLE reads, %0d TABLE writes, %0d counter reads, %0d counter clears",
                   finished_cases[0], finished_cases[1], finished_cases[2], finished_cases[3]));
    for (int i = 0; i < 64; i++) begin
      cfg_reset_access_case(i / 4, i % 2, (i % 4 < 2) ? 1 : 2, 1'b1);
    end
    note("core resets over 20 and cfg resets over 16 core cycles of a core-side access done");
  endtask

  // A lane reset in each core cycle of a sync error toggle crossing, on an idle port. The
  // error may or may not be counted when the reset meets it, and the reset never counts.
  localparam int SYNC_SWEEP_CYCLES = 16;
  localparam int SYNC_CERTAIN_CYCLES = 13;

  task automatic sync_reset_case(int lane, int cycles);
    logic [SYMBOL_BITS-1:0] first[$];
    logic [SYMBOL_BITS-1:0] second[$];
    logic [SYMBOL_BITS-1:0] symbol;
    int port;
    int flip;
    port = lane / 2;
    generate_on[port] = 1'b0;
    wait_port_quiet(port);

    // Measure the skew on a pair first. The port aligns on its first pair after a lane reset
    // only while the skew is within 3 core cycles of the last one measured, and a core reset
    // sets that to zero.
    if (port == 0) begin
      port0.send_marker();
    end else begin
      port1.send_marker();
    end
    wait_port_quiet(port);
    core_cycles(20);

    // send one IDLE with a one-bit sync header error on the lane
    symbol = traffic::ordered_set(OS_IDLE);
    flip = 128 + traffic::range(0, 3);
    symbol[flip] = !symbol[flip];
    if (lane % 2 == 0) begin
      first.push_back(symbol);
      second.push_back(traffic::ordered_set(OS_IDLE));
    end else begin
      first.push_back(traffic::ordered_set(OS_IDLE));
      second.push_back(symbol);
    end
    if (port == 0) begin
      port0.send_raw(first, second);
    end else begin
      port1.send_raw(first, second);
    end
    wait_port_quiet(port);

    // reset the lane a chosen number of core cycles after the edge that takes the symbol
    wait_lane_edges(lane, 1);
    core_cycles(cycles);
    #0.1;
    if (cycles < SYNC_CERTAIN_CYCLES) begin
      model::expect_event(EV_SYNC_ERROR_L0 + lane, -1, 0);
    end
    reset_pulse(1'b0, 1'b0, LANES'(1 << lane), MIN_RESET_NS);
    relink(1 << port);
  endtask

  // sweep a lane reset over the sync error crossing of one lane on each port
  task automatic crossing_sync_errors();
    traffic_off();
    for (int i = 0; i < 2 * SYNC_SWEEP_CYCLES; i++) begin
      sync_reset_case((i < SYNC_SWEEP_CYCLES) ? 0 : 3, i % SYNC_SWEEP_CYCLES);
    end
    expect_counter(EV_SYNC_ERROR_L0, "lane 0 after the sync error sweep");
    expect_counter(EV_SYNC_ERROR_L0 + 3, "lane 3 after the sync error sweep");
    note($sformatf("lane resets over %0d core cycles of the sync error crossing of lanes 0 and 3 done",
                   SYNC_SWEEP_CYCLES));
  endtask

  // Release one lane reset at a chosen phase of its lane clock, with a train of marker pairs
  // one IDLE apart around the release and two fragments behind it. The reset lane writes
  // again from the sixth lane edge after the release, and the port must align on the first
  // pair from there, so neither fragment may be lost. A leading IDLE moves the train by one
  // lane edge, so that both edge parities meet every phase.
  localparam int RELEASE_PHASES = 48;
  localparam int TRAIN_PAIRS = 7;

  int case_misses = 0;

  task automatic lane_phase_case(int lane, int phase, int lead, int flows[2]);
    rse_frame fr;
    rse_fragment behind[2];
    logic [31:0] status;
    realtime t_edge;
    realtime t_release;
    realtime t_fifth;
    realtime t_pair;
    real period;
    int port;
    int side;
    int pair_edge;
    int waited;
    port = lane / 2;
    side = lane % 2;
    wait_port_quiet(port);

    // time the release against a measured lane edge
    wait_lane_edges(lane, 1);
    t_edge = $realtime;
    wait_lane_edges(lane, 1);
    period = $realtime - t_edge;
    t_edge = $realtime;
    t_release = t_edge + 8.0 * period + real'(phase) * period / real'(RELEASE_PHASES);
    #(t_release - MIN_RESET_NS - $realtime);
    lane_rst_n[lane] = 1'b0;

    // queue the train so that it straddles the sixth edge
    #(MIN_RESET_NS - 2.0 * period);
    if (port == 0) begin
      port0.forget_markers();
    end else begin
      port1.forget_markers();
    end
    if (lead > 0) begin
      if (port == 0) begin
        port0.send_idle(lead);
      end else begin
        port1.send_idle(lead);
      end
    end
    for (int i = 0; i < TRAIN_PAIRS; i++) begin
      if (port == 0) begin
        port0.send_marker();
        port0.send_idle(1);
      end else begin
        port1.send_marker();
        port1.send_idle(1);
      end
    end
    for (int i = 0; i < 2; i++) begin
      fr = single_frame(flows[i], MIN_LENGTH);
      behind[i] = fr.frags[0];
      send_fragment(behind[i], port);
      if (i == 0) begin
        if (port == 0) begin
          port0.send_marker();
        end else begin
          port1.send_marker();
        end
      end
    end
    #(t_release - $realtime);
    lane_rst_n[lane] = 1'b1;
    fork
      begin
        wait_lane_edges(lane, 5);
        t_fifth = $realtime;
      end
    join_none

    // read STATUS in the first cfg_clk cycle after the release
    reg_read(REG_STATUS, status);
    if (status[1 + port]) begin
      model::fail($sformatf("port %0d still aligned after a reset of lane %0d", port, lane));
    end
    wait (behind[1].sent_last);

    // find the first pair that the reset lane takes from its sixth edge
    pair_edge = -1;
    t_pair = 0.0;
    for (int i = 0; i < ((port == 0) ? port0.marker_sent[side].size() : port1.marker_sent[side].size()); i++) begin
      t_pair = (port == 0) ? port0.marker_sent[side][i] : port1.marker_sent[side][i];
      if (t_pair > t_fifth) begin
        pair_edge = 6 + int'($floor((t_pair - t_fifth) / period));
        break;
      end
    end
    if (pair_edge < 0 || t_pair > behind[0].t_first) begin
      model::fail($sformatf("lane %0d phase %0d: no marker pair from the sixth edge ahead of the fragments",
                     lane, phase));
    end

    // both fragments behind it must come out
    foreach (behind[i]) begin
      waited = 0;
      while (!behind[i].out && waited < 300) begin
        core_cycles(4);
        waited += 4;
      end
      if (!behind[i].out) begin
        case_misses++;
        model::fail($sformatf("lane %0d phase %0d lead %0d: %0s lost, sent behind the pair on edge %0d after the release",
                       lane, phase, lead, model::describe(behind[i]), pair_edge));
        void'(model::widen(port, behind[i].t_first - 0.1, behind[i].t_last + 0.1, "lane reset phase"));
        model::expect_event(EV_ABORT_P0 + port, 0, 2);
        model::expect_event(EV_BAD_HEADER_P0 + port, 0, 2);
      end
    end
  endtask

  // A lane reset on a port whose lane 1 runs lag_ns behind its lane 0, or ahead of it for a
  // negative lag, with the skew measured on a pair first. The pin is held 50 to 80 ns and rises at a random phase,
  // and the sender then sends a MARKER pair and a 48-byte fragment eight times, a pair every
  // three symbol times, so that the reset lane misses the first pair or two. Every fragment
  // behind the first pair that the reset lane takes from its sixth edge must come out whole.
  localparam int SKEW_TRAIN = 8;

  // time from the lane 0 copy to the lane 1 copy of a pair sent into empty buffers
  task automatic measure_skew(input int port, output real skew_ns);
    if (port == 0) begin
      port0.forget_markers();
      port0.send_marker();
      port0.send_idle(4);
    end else begin
      port1.forget_markers();
      port1.send_marker();
      port1.send_idle(4);
    end
    wait_port_quiet(port);
    core_cycles(20);
    skew_ns = (port == 0) ? port0.marker_sent[1][0] - port0.marker_sent[0][0] :
              port1.marker_sent[1][0] - port1.marker_sent[0][0];
  endtask

  // Run lane 1 of a port at the rate of its lane 0, lag_ns behind it or ahead of it for a
  // negative lag. The caller keeps the old rate and puts it back with free_lane_lag.
  task automatic hold_lane_lag(int port, real lag_ns, output real skew_ns);
    realtime t_lane0;
    realtime t_lane1;
    real period;
    int held [2];
    int shift;

    // run lane 1 at the rate of lane 0
    if (port == 0) begin
      port0.clock1.offset_ppm = port0.clock0.offset_ppm;
    end else begin
      port1.clock1.offset_ppm = port1.clock0.offset_ppm;
    end
    wait_lane_edges(2 * port, 1);
    t_lane0 = $realtime;
    wait_lane_edges(2 * port + 1, 1);
    t_lane1 = $realtime;
    period = LANE_PERIOD_NS;
    skew_ns = lag_ns - (t_lane1 - t_lane0);
    skew_ns = skew_ns - period * $floor(skew_ns / period);
    if (port == 0) begin
      port0.clock1.stretch_ns = skew_ns;
    end else begin
      port1.clock1.stretch_ns = skew_ns;
    end
    wait_lane_edges(2 * port + 1, 4);

    // The clocks now stand lag_ns apart, but each lane may carry its symbols whole symbol
    // times later, so hold one lane back by whole symbols until a pair shows lag_ns.
    held = '{0, 0};
    for (int round = 0; round < 3; round++) begin
      measure_skew(port, skew_ns);
      shift = int'($floor((skew_ns - lag_ns) / LANE_PERIOD_NS + 0.5));
      if (shift > 0) begin
        held[0] += shift;
      end else if (shift < 0) begin
        held[1] -= shift;
      end else begin
        break;
      end
      if (port == 0) begin
        port0.skew = held;
      end else begin
        port1.skew = held;
      end
    end
    if (skew_ns - lag_ns > 1.0 || lag_ns - skew_ns > 1.0) begin
      model::fail($sformatf("lanes of port %0d stand %0.2f ns apart, not %0.2f ns", port, skew_ns, lag_ns));
    end
  endtask

  // give lane 1 of a port its own rate again and end the held symbols
  task automatic free_lane_lag(int port, real saved_ppm);
    if (port == 0) begin
      port0.clock1.offset_ppm = saved_ppm;
      port0.skew = '{0, 0};
    end else begin
      port1.clock1.offset_ppm = saved_ppm;
      port1.skew = '{0, 0};
    end
  endtask

  int missed_pair_cases [LANES] = '{0, 0, 0, 0};

  task automatic skew_reset_case(int lane, real lag_ns, int lead, ref int clean[$]);
    rse_fragment behind[SKEW_TRAIN];
    rse_frame fr;
    realtime t_fifth;
    realtime t_pair;
    real saved_ppm;
    real skew_ns;
    int port;
    int side;
    int first_taken;
    int waited;
    int lost;
    int pair_edge;
    port = lane / 2;
    side = lane % 2;
    wait_port_quiet(port);

    // run lane 1 at the rate of lane 0, lag_ns behind it
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);

    // reset the lane and release it at a random phase
    if (port == 0) begin
      port0.forget_markers();
    end else begin
      port1.forget_markers();
    end
    #(random_ns(LANE_PERIOD_NS));
    lane_rst_n[lane] = 1'b0;
    #(MIN_RESET_NS + random_ns(30.0));
    lane_rst_n[lane] = 1'b1;
    fork
      begin
        wait_lane_edges(lane, 5);
        t_fifth = $realtime;
      end
    join_none

    // queue the train so that its first pair falls near the fourth edge
    if (lead > 0) begin
      if (port == 0) begin
        port0.send_idle(lead);
      end else begin
        port1.send_idle(lead);
      end
    end
    for (int i = 0; i < SKEW_TRAIN; i++) begin
      fr = single_frame(clean.pop_front(), MIN_LENGTH);
      behind[i] = fr.frags[0];
      behind[i].marker_before = 1'b1;
      send_fragment(behind[i], port, FATE_MAYBE, "lane reset");
    end
    wait (behind[SKEW_TRAIN - 1].sent_last);

    // find the first pair that the reset lane takes
    first_taken = SKEW_TRAIN;
    for (int i = 0; i < SKEW_TRAIN; i++) begin
      t_pair = (port == 0) ? port0.marker_sent[side][i] : port1.marker_sent[side][i];
      if (t_pair > t_fifth) begin
        first_taken = i;
        break;
      end
    end
    if (first_taken > 2) begin
      model::fail($sformatf("lane %0d: no marker pair in the first three from the sixth edge", lane));
    end

    // A first pair on the fourth or fifth edge is missed, and a fragment beat is the first
    // entry that the reset lane writes.
    t_pair = (port == 0) ? port0.marker_sent[side][0] : port1.marker_sent[side][0];
    pair_edge = 6 + int'($floor((t_pair - t_fifth) / LANE_PERIOD_NS));
    if (pair_edge == 4 || pair_edge == 5) begin
      missed_pair_cases[lane]++;
    end

    // every fragment behind it must come out
    lost = 0;
    for (int i = first_taken; i < SKEW_TRAIN; i++) begin
      waited = 0;
      while (!behind[i].out && waited < 300) begin
        core_cycles(4);
        waited += 4;
      end
      if (!behind[i].out) begin
        lost++;
        if (lost == 1) begin
          model::fail($sformatf("lane %0d reset, skew %0.2f ns: %0s lost, sent behind pair %0d, the first that the lane takes is %0d",
                         lane, skew_ns, model::describe(behind[i]), i, first_taken));
        end
      end
    end
    if (lost > 0) begin
      model::fail($sformatf("lane %0d reset, skew %0.2f ns: %0d of %0d fragments lost behind the pairs the lane takes",
                     lane, skew_ns, lost, SKEW_TRAIN - first_taken));
      void'(model::widen(port, behind[0].t_first - 0.1, behind[SKEW_TRAIN - 1].t_last + 0.1, "lane reset skew"));
      model::expect_event(EV_ABORT_P0 + port, 0, SKEW_TRAIN);
      model::expect_event(EV_BAD_HEADER_P0 + port, 0, SKEW_TRAIN);
    end
    foreach (behind[i]) begin
      if (model::frames_open(behind[i].frame.flow) == 0) begin
        clean.push_back(behind[i].frame.flow);
      end
    end
    note($sformatf("lane %0d reset with lane 1 of its port %0.2f ns behind lane 0, first pair on edge %0d, pairs from %0d taken",
                   lane, skew_ns, pair_edge, first_taken));
    free_lane_lag(port, saved_ppm);
  endtask

  // A reset of the leading lane of a port whose lanes stand 4.3 to 6.6 symbol times apart,
  // while the sender sends a MARKER pair and a 48- to 64-byte fragment every three or four
  // symbol times without a break. The pin is held 50 to 80 ns and rises at a random phase.
  // From the eighth lane edge after the reset lane writes again, twelve more pairs follow,
  // each with a fragment. No packet may carry beats of two fragments, and the port must come
  // back, so the twelve come out.
  localparam int LATER_PAIRS = 12;

  task automatic leading_reset_case(int lane, ref int clean[$]);
    rse_fragment train[$];
    rse_fragment later[$];
    rse_fragment head[$];
    rse_fragment tail[$];
    rse_fragment fg;
    rse_frame fr;
    realtime t_release;
    real saved_ppm;
    real lag_ns;
    real skew_ns;
    bit back;
    int port;
    int side;
    int failures;
    int settled;
    int lost;
    int tail_lost;
    port = lane / 2;
    side = lane % 2;
    wait_port_quiet(port);

    // let the reset lane lead and measure the skew on a pair into empty buffers
    lag_ns = LANE_PERIOD_NS * (4.3 + random_ns(2.3)) * ((side == 0) ? 1.0 : -1.0);
    saved_ppm = (port == 0) ? port0.clock1.offset_ppm : port1.clock1.offset_ppm;
    hold_lane_lag(port, lag_ns, skew_ns);
    failures = model::failures + sink.failures;

    // reset the lane a few pairs into the train
    back = 1'b0;
    fork
      begin
        #(real'(traffic::range(4, 6)) * 3.5 * LANE_PERIOD_NS + random_ns(LANE_PERIOD_NS));
        lane_rst_n[lane] = 1'b0;
        #(MIN_RESET_NS + random_ns(30.0));
        lane_rst_n[lane] = 1'b1;
        t_release = $realtime;
        wait_lane_edges(lane, 6 + 8);
        back = 1'b1;
      end
    join_none

    // keep pairs and fragments coming until the twelve later ones are queued
    while (later.size() < LATER_PAIRS) begin
      if (backlog_of(port) < 2) begin
        fr = single_frame(clean.pop_front(), traffic::range(MIN_LENGTH, 64));
        fg = fr.frags[0];
        fg.marker_before = 1'b1;
        if (back) begin
          send_fragment(fg, port);
          later.push_back(fg);
        end else begin
          send_fragment(fg, port, FATE_MAYBE, "lane reset");
          train.push_back(fg);
        end
      end
      #2.0;
    end
    model::expect_event(EV_ABORT_P0 + port, 0, 1);

    // The last four later fragments show whether the port came back, because the packets of
    // a port come out in order.
    for (int i = 0; i < LATER_PAIRS; i++) begin
      if (i < LATER_PAIRS - 4) begin
        head.push_back(later[i]);
      end else begin
        tail.push_back(later[i]);
      end
    end
    wait_case(port, head, lost);
    settled = model::failures + sink.failures;
    wait_case(port, tail, tail_lost);
    settled = model::failures + sink.failures - settled;
    failures = model::failures + sink.failures - failures;
    foreach (train[i]) begin
      if (model::frames_open(train[i].frame.flow) == 0) begin
        clean.push_back(train[i].frame.flow);
      end
    end
    foreach (later[i]) begin
      if (model::frames_open(later[i].frame.flow) == 0) begin
        clean.push_back(later[i].frame.flow);
      end
    end
    if (tail_lost > 0 || settled > 0) begin
      case_fail($sformatf("port %0d did not come back after a reset of its leading lane %0d, skew %0.2f ns: of the last 4 of %0d later fragments, %0d lost, %0d scoreboard failures",
                          port, lane, skew_ns, LATER_PAIRS, tail_lost, settled));
    end
    if (lost + tail_lost > 0 || failures > 0) begin
      case_fail($sformatf("reset of leading lane %0d, skew %0.2f ns: %0d of %0d later fragments lost, %0d scoreboard failures on the %0d fragments around and after it",
                          lane, skew_ns, lost + tail_lost, LATER_PAIRS, failures, train.size() + LATER_PAIRS));
    end
    note($sformatf("reset of leading lane %0d, skew %0.2f ns, released %0.1f ns into the train of %0d pairs, %0d of %0d later fragments out",
                   lane, skew_ns, t_release - train[0].t_first, train.size(), LATER_PAIRS - lost - tail_lost, LATER_PAIRS));
    free_lane_lag(port, saved_ppm);
  endtask

  // A lane reset on every lane, released at 48 phases of its lane clock against core_clk,
  // then the resets on a skewed port. Part skew runs the latter alone. A flow whose frame was
  // lost is not used again, because its record still waits for that frame and would hold the
  // next one until ageing.
  task automatic test_lane_reset_phases();
    int clean[$];
    int flows[2];
    int misses[2];
    int missed_phases;
    int earlier_misses;
    watchdog_ns = 250000.0;
    if (part_name != "" && part_name != "skew") begin
      model::fail($sformatf("unknown lane_reset_phases part %0s", part_name));
    end
    note($sformatf("lane clock phases %0.3f %0.3f %0.3f %0.3f ns, offsets %0.0f %0.0f %0.0f %0.0f ppm",
                   port0.clock0.phase_ns, port0.clock1.phase_ns, port1.clock0.phase_ns, port1.clock1.phase_ns,
                   port0.clock0.offset_ppm, port0.clock1.offset_ppm, port1.clock0.offset_ppm,
                   port1.clock1.offset_ppm));
    wait_ready();
    configure(2, 63);
    align(3);
    for (int f = 0; f < FLOWS; f++) begin
      clean.push_back(f);
    end
    for (int lane = 0; lane < LANES && part_name == ""; lane++) begin
      misses = '{0, 0};
      missed_phases = 0;
      for (int phase = 0; phase < RELEASE_PHASES && clean.size() >= 2; phase++) begin
        earlier_misses = misses[0] + misses[1];
        for (int lead = 0; lead < 2 && clean.size() >= 2; lead++) begin
          flows[0] = clean.pop_front();
          flows[1] = clean.pop_front();
          case_misses = 0;
          lane_phase_case(lane, phase, lead, flows);
          misses[lead] += case_misses;
          foreach (flows[i]) begin
            if (model::frames_open(flows[i]) == 0) begin
              clean.push_back(flows[i]);
            end
          end
        end
        if (misses[0] + misses[1] != earlier_misses) begin
          missed_phases++;
        end
      end
      note($sformatf("lane %0d: fragments lost in %0d of %0d release phases, %0d with the train on one edge parity and %0d on the other",
                     lane, missed_phases, RELEASE_PHASES, misses[0], misses[1]));
    end
    if (clean.size() < 2) begin
      model::fail("the sweep ran out of flows whose frames all came out");
    end

    // Lane resets on a port with a measured skew, one lane lagging or
    // leading, run in part skew alone.
    missed_pair_cases = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES && part_name == "skew" && clean.size() >= 2 * SKEW_TRAIN; lane++) begin
      for (int lead = 0; lead < 3; lead++) begin
        skew_reset_case(lane, (lane % 2 == 0) ? 4.6 : -4.6, lead, clean);
      end
      skew_reset_case(lane, (0.3 + random_ns(6.0)) * (traffic::chance(50) ? 1.0 : -1.0),
                      traffic::range(0, 2), clean);
    end

    // Resets of the leading lane at several symbol times of skew need the tolerance of
    // EB_DEPTH 12.
    for (int port = 0; port < PORTS && part_name == "skew" && EB_DEPTH >= 12 && clean.size() >= 40; port++) begin
      leading_reset_case((port == 0) ? 1 : 2, clean);
    end
    if (clean.size() < SKEW_TRAIN) begin
      model::fail("the skew cases ran out of flows whose frames all came out");
    end
    foreach (missed_pair_cases[lane]) begin
      if (part_name == "skew" && missed_pair_cases[lane] == 0) begin
        model::fail($sformatf("no reset of lane %0d missed a first pair on the fourth or fifth edge",
                       lane));
      end
    end
    drain(4000);
    wait_ageing();
    finish_run(1'b1, 1'b0);
  endtask

  // Cases after idle. Each lets the links carry IDLE and SKIP long enough for every idle
  // clock branch to stop, then checks the first symbols or accesses that follow.
  localparam real SHORT_IDLE_NS = 300.0;
  localparam real LONG_IDLE_NS = 1000.0;

  bit paired_skip = 1'b0;

  task automatic idle_for(real length_ns);
    logic [SYMBOL_BITS-1:0] skip[$];
    if (paired_skip) begin
      skip = '{traffic::ordered_set(OS_SKIP)};
      port0.send_raw(skip, skip);
      port1.send_raw(skip, skip);
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    #(length_ns);
  endtask

  // Random SKIP and gaps on one lane at a time, or a SKIP on both lanes of a port at once in
  // each idle period. A lane reset needs the latter, because a SKIP on one lane moves the
  // skew that bonding measures by a lane cycle, and the port may then miss its first pair.
  task automatic idle_fill(bit per_lane);
    port0.skip_per_10k = per_lane ? '{40, 40} : '{0, 0};
    port1.skip_per_10k = per_lane ? '{40, 40} : '{0, 0};
    port0.gap_per_10k = per_lane ? '{20, 20} : '{0, 0};
    port1.gap_per_10k = per_lane ? '{20, 20} : '{0, 0};
    paired_skip = !per_lane;
  endtask

  // frame shapes for first fragments: TCP, UDP over VLAN, IPv6, another EtherType, and the
  // longest headers over VLAN
  function automatic layout_t wake_layout(int pick, int length);
    layout_t layout;
    layout.vlan = pick == 1 || pick >= 4;
    layout.ihl = (pick == 4) ? 15 : 5;
    layout.proto = (pick == 1 || pick == 5) ? 17 : 6;
    case (pick)
      0, 1, 4: layout.kind = KIND_IPV4;
      2, 5: layout.kind = KIND_IPV6;
      default: layout.kind = KIND_OTHER;
    endcase
    if (traffic::header_bytes(layout) > length) begin
      layout.kind = KIND_IPV4;
      layout.vlan = 1'b0;
      layout.ihl = 5;
    end
    return layout;
  endfunction

  // One first fragment of a frame after idle. The link stays idle behind it, so it must come
  // out on the strength of its own symbols.
  task automatic wake_fragment(int port, int beats, int pick, bit marker);
    rse_frame fr;
    rse_fragment fg;
    int lengths[$];
    string shape;
    int length;
    int tail;
    tail = (3 * beats + 5 * port) % 16;
    length = (beats == 4) ? MIN_LENGTH : 16 * (beats - 2) + ((tail == 0) ? 16 : tail);
    lengths = '{length};
    fr = traffic::frame_of(fresh_flow(), wake_layout(pick, length), lengths);
    fg = fr.frags[0];
    fg.marker_before = marker;
    send_fragment(fg, port);
    wait (fg.sent_last);
    wait_out(fg, 400);
    shape = fr.kind.name();
    if (wake_layout(pick, length).vlan) begin
      shape = {shape, " over VLAN"};
    end
    note($sformatf("after idle: %0s of %0d beats, %0s, marker %0d", model::describe(fg), beats, shape,
                   marker));
  endtask

  // line rate from idle on the ports of mask, then a drain that checks every beat
  task automatic wake_burst(int mask);
    idle_for(LONG_IDLE_NS);
    traffic_on(0, 31, 3, MIN_LENGTH, MAX_LENGTH);
    generate_on[0] = mask[0];
    generate_on[1] = mask[1];
    #600.0;
    traffic_off();
    drain(4000);
    note($sformatf("line rate from idle on ports %b: %0d fragments offered so far", 2'(mask), generated));
  endtask

  // A lone MARKER pair after idle, with nothing behind it, must align the ports of mask
  // within 100 ns of its last symbol.
  task automatic lone_pair(int mask);
    logic [31:0] status;
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port] && port == 0) begin
        port0.forget_markers();
        port0.send_marker();
      end
      if (mask[port] && port == 1) begin
        port1.forget_markers();
        port1.send_marker();
      end
    end
    wait_port_quiet(0);
    wait_port_quiet(1);
    #100.0;
    reg_read(REG_STATUS, status);
    if ((int'(status[2:1]) & mask) != mask) begin
      model::fail($sformatf("STATUS %h 100 ns after a lone marker pair on ports %b after idle", status,
                     2'(mask)));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) begin
        needs_marker[port] = 1'b0;
      end
    end
    note($sformatf("lone marker pair after idle aligned ports %b", 2'(mask)));
  endtask

  // A reset of one domain while the links idle, released into idle. Pins 0 to 3 are the
  // lanes, 4 is cfg and 5 is core.
  task automatic idle_reset_case(int pin);
    logic [AXIL_ADDR_BITS-1:0] addrs[$];
    logic [31:0] values[$];
    logic [31:0] data;
    string what;
    int port;
    int word;
    int mask;
    port = (pin < LANES) ? pin / 2 : 0;
    word = traffic::range(0, 255);
    what = (pin == LANES + 1) ? "core" : (pin == LANES) ? "cfg" : $sformatf("lane %0d", pin);
    idle_for(LONG_IDLE_NS);
    reset_pulse(pin == LANES + 1, pin == LANES, (pin < LANES) ? LANES'(1 << pin) : '0, MIN_RESET_NS);

    // access in the first cfg_clk cycle after the release
    case (pin)
      LANES + 1: reg_read(REG_TABLE + 12'(4 * word), data);
      LANES: reg_write(REG_CTRL, 32'd1);
      default: reg_read(REG_STATUS, data);
    endcase
    note_offer($sformatf("first access after a %0s reset in idle", what));

    // check the first access and list the registers to read back
    case (pin)
      LANES + 1: begin
        if (data !== model::table_word(word)) begin
          model::fail($sformatf("TABLE %0d reads %h after a core reset in idle, written %h", word, data,
                         model::table_word(word)));
        end
        if (axil.ar_time < core_release_time + real'(FLOW_CLEAR_CYCLES) * core_period_ns) begin
          model::fail("TABLE read accepted before the flow clear after a core reset in idle");
        end
        addrs = '{REG_STATUS, REG_COUNTER + 12'(4 * EV_FRAG_IN), REG_CTRL};
        values = '{32'd1, 32'd0, 32'd1};
        needs_marker = '{1'b1, 1'b1};
        mask = 3;
      end
      LANES: begin
        model::enable = 1'b1;
        addrs = '{REG_CTRL, REG_AGE, REG_KEY, REG_STATUS};
        values = '{32'd1, 32'd16, 32'd0, 32'd7};
        mask = 0;
      end
      default: begin
        if (data[1 + port] || !data[2 - port] || !data[0]) begin
          model::fail($sformatf("STATUS %h after a reset of lane %0d in idle", data, pin));
        end
        needs_marker[port] = 1'b1;
        mask = 1 << port;
      end
    endcase
    foreach (addrs[i]) begin
      reg_expect(addrs[i], values[i], $sformatf("after a %0s reset in idle", what));
    end
    if (pin == LANES) begin
      reconfigure();
    end

    // realign after a long idle, then one fragment on each port that the reset touched
    idle_for(LONG_IDLE_NS);
    if (mask != 0) begin
      lone_pair(mask);
      idle_for(LONG_IDLE_NS);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (pin >= LANES || p == port) begin
        idle_for(SHORT_IDLE_NS);
        wake_fragment(p, traffic::range(4, 16), traffic::range(0, 5), 1'b0);
      end
    end
    note($sformatf("%0s reset in idle done", what));
  endtask

  // An access after idle and the same access again at once. The first ready after a pause may
  // come up to two cfg_clk cycles later than in a run of accesses.
  task automatic timed_access(bit write, logic [AXIL_ADDR_BITS-1:0] addr, logic [31:0] value,
                              string what);
    logic [31:0] data;
    longint latency [2];
    for (int i = 0; i < 2; i++) begin
      if (write) begin
        reg_write(addr, value);
        latency[i] = ((axil.aw_cycle > axil.w_cycle) ? axil.aw_cycle : axil.w_cycle) - axil.offer_cycle;
      end else begin
        reg_read(addr, data);
        latency[i] = axil.ar_cycle - axil.offer_cycle;
        if (addr >= REG_COUNTER && addr < REG_COUNTER + 12'(4 * EVENTS)) begin
          if (!model::counter_ok(int'(addr - REG_COUNTER) / 4, data)) begin
            model::fail($sformatf("%0s read %0d in idle", what, data));
          end
        end else if (data !== value) begin
          model::fail($sformatf("%0s read %h in idle, expected %h", what, data, value));
        end
      end
    end
    if (latency[0] > latency[1] + 2) begin
      model::fail($sformatf("%0s after idle taken in cycle %0d, %0d in a run of accesses", what,
                     latency[0], latency[1]));
    end
    note($sformatf("%0s %0s after idle: taken in cycle %0d, %0d in a run", what,
                   write ? "write" : "read", latency[0], latency[1]));
  endtask

  // a write and a read of each kind of register in idle, in the order listed
  task automatic idle_accesses();
    logic [AXIL_ADDR_BITS-1:0] addrs[$];
    logic [31:0] values[$];
    bit writes[$];
    string names[$];
    logic [31:0] value;
    realtime t_issue;
    int key_word;
    int table_word;
    int counter;
    key_word = traffic::range(0, 9);
    table_word = traffic::range(0, 255);
    counter = traffic::range(0, EVENTS - 1);

    // list the accesses
    value = 32'(traffic::range(3, 9));
    writes = '{1'b1, 1'b0, 1'b1, 1'b0};
    addrs = '{REG_CTRL, REG_CTRL, REG_AGE, REG_AGE};
    values = '{32'd1, 32'd1, value, value};
    names = '{"CTRL", "CTRL", "AGE_LIMIT", "AGE_LIMIT"};
    value = traffic::next32();
    writes = {writes, 1'b1, 1'b0};
    addrs = {addrs, REG_KEY + 12'(4 * key_word), REG_KEY + 12'(4 * key_word)};
    values = {values, value, value};
    names = {names, "KEY", "KEY"};
    value = random_word(63);
    writes = {writes, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    addrs = {addrs, REG_TABLE + 12'(4 * table_word), REG_TABLE + 12'(4 * table_word),
             REG_COUNTER + 12'(4 * counter), REG_CLEAR, REG_COUNTER + 12'(4 * EV_FRAG_OUT), REG_STATUS};
    values = {values, value, value, 32'd0, 32'd1, 32'd0, 32'd7};
    names = {names, "TABLE", "TABLE", model::event_name[counter], "COUNTER_CLEAR", "FRAG_OUT", "STATUS"};

    // run each after idle and note what a write changed
    foreach (addrs[i]) begin
      idle_for(SHORT_IDLE_NS);
      t_issue = $realtime;
      timed_access(writes[i], addrs[i], values[i], names[i]);
      if (writes[i] && addrs[i] == REG_AGE) begin
        model::age_limit = int'(values[i]);
      end
      if (writes[i] && addrs[i] == REG_CLEAR) begin
        model::clear_counters();
      end
      if (writes[i] && addrs[i] >= REG_KEY && addrs[i] < REG_KEY + 12'd40) begin
        run_key[KEY_BITS-1-32*key_word -: 32] = values[i];
        model::note_key_write(t_issue, $realtime, run_key);
      end
      if (writes[i] && addrs[i] >= REG_TABLE) begin
        model::note_table_write(table_word, t_issue, $realtime, values[i]);
      end
    end
    write_age(run_age);
  endtask

  // A write whose address and data come lead cfg_clk cycles apart in idle, address first for
  // a positive lead. The write must complete with the data given.
  task automatic split_write_case(int target, int lead);
    logic [AXIL_ADDR_BITS-1:0] addr;
    logic [31:0] value;
    logic [1:0] resp;
    realtime t_issue;
    bit done;
    int index;
    idle_for(SHORT_IDLE_NS);
    index = traffic::range(0, 255);
    case (target)
      0: begin
        addr = REG_AGE;
        value = 32'(traffic::range(3, 9));
      end
      1: begin
        index = index % 10;
        addr = REG_KEY + 12'(4 * index);
        value = traffic::next32();
      end
      default: begin
        addr = REG_TABLE + 12'(4 * index);
        value = random_word(63);
      end
    endcase
    t_issue = $realtime;
    axil.write_split(addr, value, 4'hF, lead, resp, done);
    if (!done || resp !== RESP_OKAY) begin
      model::fail($sformatf("write to %h with data %0d cycles behind the address: done %0d, bresp %0d",
                     addr, lead, done, resp));
    end
    case (target)
      0: model::age_limit = int'(value);
      1: begin
        run_key[KEY_BITS-1-32*index -: 32] = value;
        model::note_key_write(t_issue, $realtime, run_key);
      end
      default: model::note_table_write(index, t_issue, $realtime, value);
    endcase
    idle_for(SHORT_IDLE_NS);
    reg_expect(addr, value, $sformatf("write to %h with data %0d cycles behind the address", addr, lead));
    note($sformatf("write to %h with data %0d cycles behind the address in idle", addr, lead));
    if (target == 0) begin
      write_age(run_age);
    end
  endtask

  // A cfg reset while a split write to AGE_LIMIT has only one half offered. The write is lost,
  // and the slave serves an access from the first cycle after the release.
  task automatic split_reset_case(int lead);
    realtime last_offer;
    idle_for(SHORT_IDLE_NS);
    last_offer = axil.offer_time;
    side_access(1'b1, REG_AGE, 32'd5, lead);
    wait (axil.offer_time != last_offer);
    repeat (20) @(posedge cfg_clk_out);
    #(random_ns(2.0 * core_period_ns));
    reset_pulse(1'b0, 1'b1, '0, MIN_RESET_NS);
    if (side_done) begin
      model::fail("a split write completed without its other half");
    end
    reg_write(REG_CTRL, 32'd1);
    note_offer("CTRL write after a cfg reset cut a split write");
    model::enable = 1'b1;
    reg_expect(REG_CTRL, 32'd1, "CTRL written in the first cycle after a cfg reset");
    reg_expect(REG_AGE, 32'd16, "AGE_LIMIT after a cfg reset cut a split write");
    reconfigure();
    note($sformatf("cfg reset with %0s of a split write offered", (lead > 0) ? "the address" : "the data"));
  endtask

  // one-bit sync header errors on count IDLE symbols of one lane, one IDLE apart
  task automatic idle_sync_errors(int lane, int count);
    logic [SYMBOL_BITS-1:0] first[$];
    logic [SYMBOL_BITS-1:0] second[$];
    logic [SYMBOL_BITS-1:0] symbol;
    int flip;
    for (int i = 0; i < count; i++) begin
      symbol = traffic::ordered_set(OS_IDLE);
      flip = 128 + traffic::range(0, 3);
      symbol[flip] = !symbol[flip];
      first.push_back((lane % 2 == 0) ? symbol : traffic::ordered_set(OS_IDLE));
      second.push_back((lane % 2 == 1) ? symbol : traffic::ordered_set(OS_IDLE));
      first.push_back(traffic::ordered_set(OS_IDLE));
      second.push_back(traffic::ordered_set(OS_IDLE));
    end
    if (lane / 2 == 0) begin
      port0.send_raw(first, second);
    end else begin
      port1.send_raw(first, second);
    end
    wait_port_quiet(lane / 2);
  endtask

  // Sync errors on IDLE in idle must be counted, read in idle. With reset set, three errors
  // are followed by a reset of the lane, which must not count, and one more error.
  task automatic idle_events_case(int lane, bit reset);
    logic [31:0] status;
    idle_for(SHORT_IDLE_NS);
    idle_sync_errors(lane, reset ? 3 : 1);
    idle_for(SHORT_IDLE_NS);
    expect_counter(EV_SYNC_ERROR_L0 + lane, "sync errors on IDLE in idle");
    if (reset) begin
      reset_pulse(1'b0, 1'b0, LANES'(1 << lane), MIN_RESET_NS);
      reg_read(REG_STATUS, status);
      note_offer($sformatf("STATUS read after a reset of lane %0d that followed 3 sync errors", lane));
      if (status[1 + lane / 2]) begin
        model::fail($sformatf("port %0d still aligned after a reset of lane %0d", lane / 2, lane));
      end
      needs_marker[lane / 2] = 1'b1;
      idle_for(LONG_IDLE_NS);
      expect_counter(EV_SYNC_ERROR_L0 + lane, "sync errors after a lane reset that followed an odd count");
      lone_pair(1 << (lane / 2));
      idle_sync_errors(lane, 1);
      idle_for(SHORT_IDLE_NS);
      expect_counter(EV_SYNC_ERROR_L0 + lane, "sync error after the lane reset");
    end
    note($sformatf("sync errors on IDLE of lane %0d in idle counted%0s", lane,
                   reset ? ", with a lane reset after an odd count" : ""));
  endtask

  // A frame that lacks fragment 1 stays open through idle while ageing is off. A non-zero
  // AGE_LIMIT written in idle must then abandon it within the ageing window, and the counters
  // read in idle must show the drop.
  task automatic idle_ageing_case();
    rse_frame fr;
    int lengths[$];
    int flow;
    realtime t_sent;
    realtime t_write;
    real limit_ns;
    real margin_ns;
    real elapsed_ns;
    write_age(0);
    idle_for(SHORT_IDLE_NS);
    flow = fresh_flow();
    lengths = '{MIN_LENGTH, MIN_LENGTH, MIN_LENGTH};
    fr = traffic::frame_of(flow, traffic::random_layout(MIN_LENGTH), lengths);
    model::offer(fr.frags[1], FATE_LOST, "not_sent");
    t_sent = $realtime;
    send_fragment(fr.frags[0], 0);
    send_fragment(fr.frags[2], 1);
    wait_out(fr.frags[0], 2000);
    idle_for(2.0 * LONG_IDLE_NS);
    if (sink.error_end[flow] > t_sent) begin
      model::fail($sformatf("flow %0d abandoned with ageing off", flow));
    end
    expect_counter(EV_DROP_AGED, "DROP_AGED with ageing off");

    // Turn ageing on and time the abandonment from the write, since no time passes for ageing
    // while AGE_LIMIT is 0. Each record access of the scan is a read and a write of the flow
    // RAM, so a limit of 8 is the lowest at which one scan of 256 records fits in a quarter.
    t_write = $realtime;
    write_age(8);
    limit_ns = 8.0 * 256.0 * core_period_ns;
    margin_ns = 32.0 * core_period_ns;
    while (sink.error_end[flow] < t_write && $realtime < t_write + 4.0 * limit_ns) begin
      core_cycles(16);
    end
    elapsed_ns = sink.error_end[flow] - t_write;
    if (sink.error_end[flow] < t_write) begin
      model::fail($sformatf("flow %0d not abandoned %0.0f ns after AGE_LIMIT was written in idle", flow,
                     $realtime - t_write));
    end else if (elapsed_ns < limit_ns - margin_ns || elapsed_ns > 1.5 * limit_ns + margin_ns) begin
      model::fail($sformatf("flow %0d abandoned %0.3f age limits after AGE_LIMIT was written in idle, outside 1 to 1.5",
                     flow, elapsed_ns / limit_ns));
    end
    note($sformatf("flow %0d abandoned %0.3f age limits after AGE_LIMIT was written in idle", flow,
                   elapsed_ns / limit_ns));
    idle_for(SHORT_IDLE_NS);
    expect_counter(EV_DROP_AGED, "DROP_AGED read in idle after the last abandonment");
    expect_counter(EV_FRAME_ERROR, "FRAME_ERROR read in idle after the last abandonment");
  endtask

  // one group of cases after idle, each case task called from one place
  task automatic wake_part(string part);
    int numbers[$];
    int leads[$];

    // measure the skew again on a pair without SKIP before lane resets
    idle_fill(part == "fragment" || part == "access");
    if (paired_skip) begin
      idle_for(SHORT_IDLE_NS);
      lone_pair(3);
    end
    case (part)
      "fragment": begin

        // first fragments of every length on each port, IPv4 TCP at 4 beats and the longest
        // header at 7, the other shapes rotating over the lengths
        for (int i = 0; i < 2 * 13; i++) begin
          idle_for(SHORT_IDLE_NS);
          wake_fragment(i % 2, 4 + i / 2, (i / 2 == 0) ? 0 : (i / 2 == 3) ? 4 : (i / 2 + 3 * (i % 2)) % 6,
                        i % 5 == 2);
        end
        numbers = '{3, 1, 2};
        foreach (numbers[i]) begin
          wake_burst(numbers[i]);
        end
      end
      "resets": begin
        for (int pin = 0; pin < LANES + 2; pin++) begin
          idle_reset_case(pin);
        end
      end
      "access": begin
        idle_accesses();
        leads = '{10, -10, 200, -200, 10, -10, 10, -10, 200, -200};
        foreach (leads[i]) begin
          split_write_case((i < 4) ? 0 : (i < 6) ? 1 : 2, leads[i]);
        end
        leads = '{100, -100};
        foreach (leads[i]) begin
          split_reset_case(leads[i]);
        end
      end
      "events": begin
        for (int i = 0; i < LANES + 2; i++) begin
          idle_events_case((i < LANES) ? i : (i == LANES) ? 1 : 2, i >= LANES);
        end
        idle_ageing_case();
        write_age(run_age);
      end
      default: begin
        model::fail($sformatf("unknown wake part %0s", part));
      end
    endcase
  endtask

  // wake-up from idle: fragments, resets, accesses and events, one part or all four
  task automatic test_wake();
    string parts[$];
    watchdog_ns = (part_name == "") ? 120000.0 : 50000.0;
    wait_ready();
    configure(2, 63);
    align(3);
    parts = '{part_name};
    if (part_name == "") begin
      parts = '{"fragment", "resets", "access", "events"};
    end
    foreach (parts[i]) begin
      wake_part(parts[i]);
    end
    drain(4000);
    wait_ageing();
    finish_run(1'b1, 1'b1);
  endtask

  // scan_mode feeds the cfg_clk tree from core_clk, so cfg_clk_out runs at the core rate
  task automatic scan_bypass_check();
    longint edges;
    core_cycles(4);
    #(core_period_ns / 4.0);
    scan_mode = 1'b1;
    core_cycles(4);
    edges = cfg_edges;
    core_cycles(40);
    if (cfg_edges - edges < 39 || cfg_edges - edges > 41) begin
      model::fail($sformatf("cfg_clk_out gave %0d edges in 40 core cycles with scan_mode high",
                     cfg_edges - edges));
    end
    #(core_period_ns / 4.0);
    scan_mode = 1'b0;
    core_cycles(4);
    edges = cfg_edges;
    core_cycles(40);
    if (cfg_edges - edges < 19 || cfg_edges - edges > 21) begin
      model::fail($sformatf("cfg_clk_out gave %0d edges in 40 core cycles with scan_mode low",
                     cfg_edges - edges));
    end
    reg_expect(REG_CTRL, 32'd1, "CTRL after the cfg clock bypass");
    note("cfg_clk_out follows core_clk with scan_mode high");
  endtask

  // register map and the accesses that meet traffic
  task automatic test_config();
    logic [31:0] data;
    logic [31:0] previous [EVENTS];
    logic [31:0] value;
    bit same_cycle;
    bit done;
    int word;
    int counter;
    watchdog_ns = 30000.0;
    wait_ready();

    // check reset values, unmapped and read-only addresses
    reg_expect(REG_CTRL, 32'd0, "CTRL reset value");
    reg_expect(REG_AGE, 32'd16, "AGE_LIMIT reset value");
    reg_expect(REG_STATUS, 32'd1, "STATUS before any marker");
    for (int k = 0; k < 10; k++) begin
      reg_expect(REG_KEY + 12'(4 * k), 32'd0, "KEY reset value");
    end
    reg_read(12'h010, data, RESP_SLVERR);
    if (data !== 32'd0) begin
      model::fail($sformatf("unmapped read returned %h", data));
    end
    reg_read(12'h068, data, RESP_SLVERR);
    reg_read(12'h160, data, RESP_SLVERR);
    reg_read(12'hFFC, data, RESP_SLVERR);
    reg_write(12'h014, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(12'h3FC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(REG_COUNTER + 12'h4, 32'h1234_5678, 4'hF, RESP_SLVERR);
    reg_expect(REG_COUNTER + 12'h4, 32'd0, "FRAG_OUT after a refused write");
    reg_expect(REG_CLEAR, 32'd0, "COUNTER_CLEAR read");
    reg_expect(REG_AGE, 32'd16, "AGE_LIMIT after refused writes");

    // check strobes, reserved bits and the ignored address bits
    reg_write(REG_KEY + 12'h8, 32'h1122_3344);
    reg_write(REG_KEY + 12'h8, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_KEY + 12'h8, 32'h11BB_33DD, "KEY2 with strobes 0101");
    reg_expect(REG_KEY + 12'hB, 32'h11BB_33DD, "KEY2 at byte address 0x04B");
    reg_write(REG_AGE, 32'hFFFF_1234, 4'b0010);
    reg_expect(REG_AGE, 32'h0000_1210, "AGE_LIMIT with strobe 0010");
    reg_write(REG_AGE + 12'h2, 32'hABCD_0020);
    reg_expect(REG_AGE, 32'h0000_0020, "AGE_LIMIT written at 0x00A");
    reg_write(REG_CTRL, 32'd1, 4'b0000);
    reg_expect(REG_CTRL, 32'd0, "CTRL with no strobe");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0, "CTRL reserved bits");

    configure(2, 63);
    align(3);
    reg_expect(REG_STATUS, 32'd7, "STATUS with both ports aligned");

    // refuse table strobes other than all four
    word = traffic::range(0, 255);
    reg_write(REG_TABLE + 12'(4 * word), 32'h1234_5678, 4'b0111, RESP_SLVERR);
    reg_expect(REG_TABLE + 12'(4 * word), model::table_word(word), "TABLE after a refused write");
    for (int i = 0; i < 32; i++) begin
      word = traffic::range(0, 255);
      reg_expect(REG_TABLE + 12'(4 * word), model::table_word(word), "TABLE read back");
    end

    // clear the counters with a 1 whatever the strobes, and not with a 0
    traffic_on(0, 63, 3, MIN_LENGTH, MAX_LENGTH);
    #400.0;
    traffic_off();
    drain(4000);
    reg_write(REG_CLEAR, 32'd0);
    check_counters(1'b1);
    reg_write(REG_CLEAR, 32'd1, 4'b0000);
    model::clear_counters();
    for (int n = 0; n < EVENTS; n++) begin
      reg_expect(REG_COUNTER + 12'(4 * n), 32'd0, $sformatf("%0s after a clear", model::event_name[n]));
      previous[n] = '0;
    end

    // access the table and the counters while traffic runs
    traffic_on(0, 63, 3, MIN_LENGTH, MAX_LENGTH);
    for (int i = 0; i < 60; i++) begin
      word = traffic::range(0, 255);
      case (i % 3)
        0: write_table(word, random_word(63));
        1: reg_expect(REG_TABLE + 12'(4 * word), model::table_word(word), "TABLE read during traffic");
        default: begin
          counter = traffic::range(0, EV_FRAME_OUT);
          reg_read(REG_COUNTER + 12'(4 * counter), data);
          if (data < previous[counter]) begin
            model::fail($sformatf("%0s went back from %0d to %0d", model::event_name[counter],
                           previous[counter], data));
          end
          previous[counter] = data;
        end
      endcase
    end
    note("table and counter accesses during traffic done");
    traffic_off();
    drain(6000);
    check_counters(1'b1);

    // read and write one register in the same cycle
    for (int i = 0; i < 4; i++) begin
      value = 32'(3 + i);
      axil.write_and_read(REG_AGE, value, data, same_cycle, done);
      if (!done) begin
        model::fail("write and read of AGE_LIMIT did not complete");
      end else if (same_cycle && data !== 32'(model::age_limit)) begin
        model::fail($sformatf("AGE_LIMIT read in the cycle of a write gave %h, expected the old %h",
                       data, model::age_limit));
      end else if (!same_cycle && data !== 32'(model::age_limit) && data !== value) begin
        model::fail($sformatf("AGE_LIMIT read beside a write gave %h", data));
      end
      model::age_limit = int'(value);
    end
    write_age(2);
    enable_toggle_case();

    // change the key with ENABLE low so that it applies exactly
    write_enable(1'b0);
    core_cycles(10);
    for (int i = 0; i < 10; i++) begin
      run_key[32*i +: 32] = traffic::next32();
    end
    write_key(run_key);
    write_enable(1'b1);
    traffic_on(64, 127, 2, MIN_LENGTH, MAX_LENGTH);
    #800.0;
    traffic_off();
    drain(6000);
    scan_bypass_check();
    finish_run(1'b0, 1'b1);
  endtask

  // start every run from all resets together at the minimum length
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = '0;
    if (!$value$plusargs("test=%0s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("part=%0s", part_name)) begin
      part_name = "";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.94118;
    end
    traffic::seed(seed_value * 7919 + (test_name.len() + part_name.len()) * 104729 +
         int'(test_name[0]) * 31 + int'(part_name.len() > 0 ? part_name[0] : 8'd0));
    model::init();
    model::trace = $test$plusargs("trace");
    if (!model::self_test()) begin
      model::fail("Toeplitz hash of the model misses the published vectors");
    end
    note($sformatf("test %0s %0s, seed %0d, core period %0.5f ns, buffer depth %0d", test_name,
                   part_name, seed_value, core_period_ns, EB_DEPTH));
    sink.period_ns = core_period_ns;
    axil.period_ns = 2.0 * core_period_ns;
    sink.quiet_from = 10;
    setup_clocks();
    clocks_on = 1'b1;
    #(MIN_RESET_NS / 2.0);
    sink.checking = 1'b1;
    #(MIN_RESET_NS / 2.0);
    core_rst_n = 1'b1;
    lane_rst_n = '1;

    // The resets run releases every pin together at the minimum length, from the random
    // power-up state. The others hold cfg_rst_n 50 ns longer.
    if (test_name != "resets") begin
      #(MIN_RESET_NS);
    end
    cfg_rst_n = 1'b1;
    axil.checking = 1'b1;
    note("resets released");
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "idle": test_idle();
      "review": test_review();
      "errors": test_errors();
      "resets": test_resets();
      "reset_crossings": test_reset_crossings();
      "lane_reset_phases": test_lane_reset_phases();
      "config": test_config();
      "wake": test_wake();
      default: begin
        model::fail($sformatf("unknown test %0s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
