// Configuration clock divider

module rse_clk (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_clk_out
);

  // divide core_clk by two
  // The divider runs through every reset, so that the cfg domain can take
  // its own reset while the core is held. It is set high for one cycle when
  // a core reset begins, so that no cfg_clk edge up to the one the reset
  // acts on is lost, and the cfg side still sees with READY high an
  // acknowledge that it would have seen by then. It is held low for one
  // cycle when the reset ends, which sets the phase. The first setting makes cfg_clk known
  // during a reset in a four-state simulation that starts with every
  // register unknown.
  logic core_rst_last;
  logic divide;

  always_ff @(posedge core_clk) begin
    core_rst_last <= core_rst;
  end

  // The divider takes a blocking assignment, so that in simulation cfg_clk
  // rises in the same evaluation as core_clk, before any core_clk register
  // has updated. cfg_clk registers then take the values from before a
  // shared edge, as they do on the chip. Nothing else reads divide.
  always_ff @(posedge core_clk) begin
    if (core_rst && !core_rst_last) begin
      divide = 1'b1;
    end else if (core_rst_last && !core_rst) begin
      divide = 1'b0;
    end else begin
      divide = !divide;
    end
  end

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
    .B1 (divide),
    .B2 (scan_mode_n),
    .Y  (cfg_clk)
  );

  // forward cfg_clk to its pin
  BUFx4_ASAP7_75t_R u_forward (
    .A (cfg_clk),
    .Y (cfg_clk_out)
  );

endmodule
