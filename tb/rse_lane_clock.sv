// Recovered lane clock

`timescale 1ns / 1ps

module rse_lane_clock (
  output logic clk
);

  real period_ns = 6.6007;
  real offset_ppm = 0.0;
  real spread_ppm = 0.0;
  real spread_period_ns = 10000.0;
  real phase_ns = 0.0;
  real stretch_ns = 0.0;
  bit running = 1'b0;

  // period at a time, with a triangular down-spread
  function automatic real period_at(real t);
    real position;
    real depth;
    position = (t / spread_period_ns) - $floor(t / spread_period_ns);
    depth = (position < 0.5) ? 2.0 * position : 2.0 - 2.0 * position;
    return period_ns * (1.0 + 1.0e-6 * (offset_ppm + spread_ppm * depth));
  endfunction

  // edges are placed on absolute times so that rounding never accumulates
  initial begin
    real edge_time;
    real period;
    clk = 1'b0;
    wait (running);
    edge_time = $realtime + phase_ns;
    forever begin
      period = period_at(edge_time);
      #(edge_time - $realtime);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;

      // delay the next rising edge once, which moves the phase against other lanes
      edge_time = edge_time + period + stretch_ns;
      stretch_ns = 0.0;
    end
  end

endmodule
