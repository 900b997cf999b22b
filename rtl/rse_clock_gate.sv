// Clock gate with cloned outputs

module rse_clock_gate #(
  parameter int CLONES = 1
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              scan_en,
  output logic [CLONES-1:0] gclk
);

  // Register the enable on the free clock, so that a gate near the root
  // never sees a late enable. Callers give the enable one cycle ahead and
  // hold it high during reset, so that gated registers see their reset.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  for (genvar i = 0; i < CLONES; i++) begin : g_clone
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable_q),
      .SE   (scan_en),
      .GCLK (gclk[i])
    );
  end

endmodule
