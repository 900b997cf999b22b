// Scan shift harness

`timescale 1ns/1ps

module rse_scan_tb;

  import rse_pkg::*;

  localparam real HALF_NS = 5.0;
  localparam int LINK_CYCLES = 64;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  // Shift mode: every clock pin on one 100 MHz clock, resets released
  rse_top dut (
    .lane0_clk      (clk),
    .lane0_rst_n    (1'b1),
    .lane0_data     ('0),
    .lane0_valid    (1'b0),
    .lane1_clk      (clk),
    .lane1_rst_n    (1'b1),
    .lane1_data     ('0),
    .lane1_valid    (1'b0),
    .lane2_clk      (clk),
    .lane2_rst_n    (1'b1),
    .lane2_data     ('0),
    .lane2_valid    (1'b0),
    .lane3_clk      (clk),
    .lane3_rst_n    (1'b1),
    .lane3_data     ('0),
    .lane3_valid    (1'b0),
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .cfg_clk_out    (cfg_clk_out),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, flop names and probes on each flop's SI and QN
  `include "rse_scan_chains.svh"

  localparam int CYCLES = 2 * CHAIN_MAX + 16;

  logic [SCAN_CHAINS-1:0] sent [CYCLES];
  logic [SCAN_CHAINS-1:0] out_polarity;
  logic [FLOP_COUNT-1:0] link_polarity;
  logic [FLOP_COUNT-1:0] tail_polarity;
  int out_errors [SCAN_CHAINS];
  int link_errors [SCAN_CHAINS];
  int failed;
  int seed;

  // Compare each chain's output with what entered it CHAIN_LENGTH shifts ago
  task automatic check_outputs(input int cycle);
    logic expected;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      if (cycle >= chain_length(k) - 1) begin
        expected = sent[cycle - chain_length(k) + 1][k];
        if (cycle == chain_length(k) - 1) begin
          out_polarity[k] = scan_out[k] ^ expected;
        end
        if ((scan_out[k] ^ out_polarity[k]) !== expected) begin
          if (out_errors[k] < 3) begin
            $display("scan: chain %0d out %b, expected %b, at shift %0d", k, scan_out[k], expected ^ out_polarity[k], cycle + 1);
          end
          out_errors[k]++;
        end
      end
    end
  endtask

  // Check that each flop's SI follows the QN of the flop listed before it
  task automatic check_links(input int cycle, input bit learn);
    logic source;
    logic sink;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      for (int p = 0; p <= chain_length(k); p++) begin
        int f = chain_first(k) + p;
        source = (p == 0) ? scan_in[k] : flop_qn[f - 1];
        sink = (p == chain_length(k)) ? scan_out[k] : flop_si[f];
        if ($isunknown(source) || $isunknown(sink)) begin
          // an unknown value on a link is a break, since after a full
          // chain of shifts every flop holds a value from scan_in
          if (link_errors[k] < 3 && p < chain_length(k)) begin
            $display("scan: chain %0d unknown at position %0d (%s) at shift %0d", k, p, FLOP_NAME[f], cycle + 1);
          end else if (link_errors[k] < 3) begin
            $display("scan: chain %0d unknown at scan_out at shift %0d", k, cycle + 1);
          end
          link_errors[k]++;
        end else if (learn) begin
          if (p < chain_length(k)) link_polarity[f] = source ^ sink;
          else tail_polarity[f - 1] = source ^ sink;
        end else if (p < chain_length(k) ? (source ^ link_polarity[f]) !== sink : (source ^ tail_polarity[f - 1]) !== sink) begin
          if (link_errors[k] < 3 && p < chain_length(k)) begin
            $display("scan: chain %0d breaks before position %0d (%s) at shift %0d", k, p, FLOP_NAME[f], cycle + 1);
          end else if (link_errors[k] < 3) begin
            $display("scan: chain %0d breaks before scan_out at shift %0d", k, cycle + 1);
          end
          link_errors[k]++;
        end
      end
    end
  endtask

  // Shift a random stream through every chain
  initial begin
    $display("scan: %0d chains, %0d flops, longest %0d, %0d shifts at 100 MHz", SCAN_CHAINS, FLOP_COUNT, CHAIN_MAX, CYCLES);
    seed = 7;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      out_errors[k] = 0;
      link_errors[k] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = {$random(seed), $random(seed)};
      sent[cycle] = scan_in;
      #(HALF_NS) clk = 1'b1;
      #(HALF_NS) clk = 1'b0;
      check_outputs(cycle);
      if (cycle >= CHAIN_MAX && cycle < CHAIN_MAX + LINK_CYCLES) begin
        check_links(cycle, cycle == CHAIN_MAX);
      end
      if (cycle % 256 == 255) begin
        $display("scan: %0d shifts done", cycle + 1);
      end
    end
    failed = 0;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      if (out_errors[k] || link_errors[k]) begin
        $display("scan: FAIL chain %0d, %0d output and %0d link mismatches", k, out_errors[k], link_errors[k]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted end to end, every link in listed order", SCAN_CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
