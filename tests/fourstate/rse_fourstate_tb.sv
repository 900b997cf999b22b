// Four-state reset harness

`timescale 1ns/1ps

module rse_fourstate_tb;

  import rse_pkg::*;

  localparam real CORE_HALF_NS = 0.47059;
  localparam real LANE_HALF_NS = 3.30035;
  localparam real RESET_NS = 50.0;
  localparam real LEAD_NS = 10.0;
  localparam real FIRST_RUN_NS = 1000.0;
  localparam real PHASE_RUN_NS = 400.0;
  localparam int CONTROLS = 8;
  localparam int PHASES = 3 + LANES;

  logic core_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_n = '1;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic checking = 1'b0;
  int unknown_count = 0;
  int phase_unknown = 0;
  string phase_name = "together";
  logic [CONTROLS-1:0] reported = '0;

  wire cfg_clk_out;
  wire [BEAT_BITS-1:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [5:0] m_axis_tdest;
  wire [7:0] m_axis_tid;
  wire [15:0] m_axis_tuser;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Run every clock, the lanes out of phase with the core and each other
  always #(CORE_HALF_NS) core_clk = !core_clk;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    initial begin
      #(0.3 + 0.7 * n);
      forever #(LANE_HALF_NS) lane_clk[n] = !lane_clk[n];
    end
  end

  // Idle inputs: no symbol, no request, every ready high
  rse_top dut (
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     ('0),
    .lane0_valid    (1'b0),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     ('0),
    .lane1_valid    (1'b0),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     ('0),
    .lane2_valid    (1'b0),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     ('0),
    .lane3_valid    (1'b0),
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
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  wire [CONTROLS-1:0] control = {m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                                 s_axil_bvalid, s_axil_arready, s_axil_rvalid, cfg_clk_out};
  string control_names [CONTROLS] = '{"m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
                                      "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "cfg_clk_out"};

  // Report each control output the first time it is unknown in a phase
  task automatic check_controls();
    logic value;
    for (int i = 0; i < CONTROLS; i++) begin
      value = control[CONTROLS-1-i];
      if (value !== 1'b0 && value !== 1'b1 && !reported[i]) begin
        reported[i] = 1'b1;
        unknown_count++;
        phase_unknown++;
        $display("fourstate: UNKNOWN %s is %b at %0.3f ns in phase %s", control_names[i], value, $realtime,
                 phase_name);
      end
    end
  endtask

  // Sample mid-cycle, where every core and cfg output has settled
  always @(negedge core_clk) begin
    if (checking) begin
      check_controls();
    end
  end

  // Sample in the high phase as well, since cfg_clk_out is core_clk through a
  // clock gate and is low at every falling core_clk edge even when unknown
  always @(posedge core_clk) begin
    if (checking) begin
      #(CORE_HALF_NS / 2.0);
      check_controls();
    end
  end

  // Hold the pins of one phase low for the minimum length, then release them together.
  // Checking goes on through the assertion, since the outputs were known before it.
  task automatic reset_phase(string name, logic core, logic cfg, logic [LANES-1:0] lanes, real run_ns);
    realtime released;
    phase_name = name;
    phase_unknown = 0;
    reported = '0;
    $display("fourstate: phase %s: reset low for %0.1f ns from %0.3f ns", name, RESET_NS, $realtime);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
    end
    lane_rst_n = lane_rst_n & ~lanes;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = '1;
    released = $realtime;
    checking = 1'b1;
    $display("fourstate: phase %s: released at %0.3f ns", name, released);
    #(run_ns);
    $display("fourstate: phase %s: %0d unknown from %0.3f to %0.3f ns", name, phase_unknown, released,
             $realtime);
  endtask

  // Release every reset together, then each reset alone, with its pin falling between clock edges
  initial begin
    $display("fourstate: %0d phases, every clock running, inputs idle, checking %0d control outputs", PHASES,
             CONTROLS);

    // Start with the pins high, so that the reset synchronizers hold known
    // values when the pins first fall and the divider can take its phase.
    #(LEAD_NS);
    reset_phase("together", 1'b1, 1'b1, '1, FIRST_RUN_NS);
    #0.37;
    reset_phase("core", 1'b1, 1'b0, '0, PHASE_RUN_NS);
    #0.61;
    reset_phase("cfg", 1'b0, 1'b1, '0, PHASE_RUN_NS);
    for (int n = 0; n < LANES; n++) begin
      #(0.23 + 0.9 * n);
      reset_phase($sformatf("lane%0d", n), 1'b0, 1'b0, LANES'(1 << n), PHASE_RUN_NS);
    end
    if (unknown_count == 0) begin
      $display("FOURSTATE PASS: %0d control outputs known after %0d releases, to %0.1f ns", CONTROLS, PHASES,
               $realtime);
    end else begin
      $display("FOURSTATE FAIL: %0d control outputs unknown, each counted once a phase, over %0d releases",
               unknown_count, PHASES);
    end
    $finish;
  end

endmodule
