// Configuration clock divider

module rse_clk (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_clk_out
);

  // pick the core_clk edges that cfg_clk rises on
  // The divider runs through every reset, so that the cfg domain can take
  // its own reset while the core is held. A cfg_clk edge is due when the
  // phase register goes from low to high. The phase is set high when a core
  // reset begins, so that no cfg_clk edge up to the one the reset acts on is
  // lost, and the cfg side still sees with READY high an acknowledge that it
  // would have seen by then. It is held low for one cycle when the reset
  // ends, which sets the phase. The first setting makes cfg_clk known
  // during a reset in a four-state simulation that starts with every
  // register unknown.
  logic core_rst_last;
  logic phase;
  logic phase_next;
  logic edge_due;

  always_comb begin
    if (core_rst && !core_rst_last) begin
      phase_next = 1'b1;
    end else if (core_rst_last && !core_rst) begin
      phase_next = 1'b0;
    end else begin
      phase_next = !phase;
    end
  end

  assign edge_due = phase_next && !phase;

  always_ff @(posedge core_clk) begin
    core_rst_last <= core_rst;
    phase <= phase_next;
  end

  // gate core_clk on the edges that are due
  // cfg_clk is core_clk through a clock gate, not a register output, so
  // that a cfg_clk edge is the same event as the core_clk edge. In every
  // simulation, of the RTL or of a netlist, cfg_clk registers then take the
  // values from before a shared edge, as they do on the chip. cfg_clk is
  // high for the first half of every second core_clk cycle.
  logic [0:0] divided;

  rse_clock_gate #(
    .DIRECT (1'b1)
  ) u_divide (
    .clk     (core_clk),
    .enable  (edge_due),
    .scan_en (scan_mode),
    .gclk    (divided)
  );

  // build the bypass mux
  // The kit offers no two-input mux here, so an AO22 with an inverted select
  // stands in. scan_mode must only change while core_clk is stopped, because
  // this mux does not switch without a glitch.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (core_clk),
    .A2 (scan_mode),
    .B1 (divided[0]),
    .B2 (scan_mode_n),
    .Y  (cfg_clk)
  );

  // forward cfg_clk to its pin
  BUFx4_ASAP7_75t_R u_forward (
    .A (cfg_clk),
    .Y (cfg_clk_out)
  );

endmodule
