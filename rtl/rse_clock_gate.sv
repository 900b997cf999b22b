// Clock gate with cloned outputs

module rse_clock_gate #(
  parameter int CLONES = 1,
  parameter bit DIRECT = 1'b0
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  output logic [CLONES-1:0] gclk
);

  // Register the enable on the free clock, so that a gate near the root
  // never sees a late enable. Callers give the enable one cycle ahead and
  // hold it high during reset, so that gated registers see their reset.
  // With DIRECT the enable goes straight to the gates' own latches and acts
  // on the edge that ends its cycle. The lane inputs use it, because their
  // enable settles about 3.5 ns before the end of a 6.6 ns lane cycle, and so
  // does the cfg_clk divider, whose enable comes from two registers.
  logic latch_enable;

  if (DIRECT) begin : g_direct
    assign latch_enable = enable;
  end else begin : g_registered
    logic enable_q;

    always_ff @(posedge clk) begin
      enable_q <= enable;
    end

    assign latch_enable = enable_q;
  end

  for (genvar i = 0; i < CLONES; i++) begin : g_clone
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (latch_enable),
      .SE   (scan_en),
      .GCLK (gclk[i])
    );
  end

endmodule
