// Reset synchronizers

module rse_rst
  import rse_pkg::*;
(
  input  logic             core_clk,
  input  logic             cfg_clk,
  input  logic [LANES-1:0] lane_clk,
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  input  logic [LANES-1:0] lane_rst_n,
  output logic             core_rst,
  output logic             core_rst_early,
  output logic             cfg_rst,
  output logic             cfg_rst_early,
  output logic [LANES-1:0] lane_rst,
  output logic [LANES-1:0] lane_core_rst,
  output logic [LANES-1:0] lane_core_rst_early
);

  // synchronize core and cfg resets
  rse_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  rse_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .rst       (cfg_rst),
    .rst_early (cfg_rst_early)
  );

  // synchronize the lane resets
  // Either pin resets both sides of a lane's elastic buffer, so each lane
  // gets the combined reset once in its own domain and once in core_clk.
  // The lane side has no branch gates, so its early output is left open.
  logic [LANES-1:0] lane_both_n;

  assign lane_both_n = lane_rst_n & {LANES{core_rst_n}};

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    rse_reset_sync u_lane_sync (
      .clk       (lane_clk[n]),
      .rst_n     (lane_both_n[n]),
      .rst       (lane_rst[n]),
      .rst_early ()
    );

    rse_reset_sync u_core_side_sync (
      .clk       (core_clk),
      .rst_n     (lane_both_n[n]),
      .rst       (lane_core_rst[n]),
      .rst_early (lane_core_rst_early[n])
    );
  end

endmodule
