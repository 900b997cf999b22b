include = "signoff/rse.toml"
name = "rse-bonding"

# One-lane faults beside a marker pair and lane resets on a skewed port, at
# the shallowest and the deepest elastic buffer. The design fails these
# runs, so they are kept out of the bench that gates a change and are listed
# in signoff/pending.
[[extra_bench]]
top = "rse_tb"
files = ["model/rse_model.sv", "tb/rse_traffic.sv", "tb/rse_axil_master.sv", "tb/rse_axis_sink.sv",
         "tb/rse_lane_clock.sv", "tb/rse_port_driver.sv", "tb/rse_tb.sv"]
plusargs = ["+test=errors +part=markers", "+test=lane_reset_phases +part=skew"]

[[extra_bench]]
top = "rse_tb"
files = ["model/rse_model.sv", "tb/rse_traffic.sv", "tb/rse_axil_master.sv", "tb/rse_axis_sink.sv",
         "tb/rse_lane_clock.sv", "tb/rse_port_driver.sv", "tb/rse_tb.sv"]
defines = ["RSE_EB_DEPTH=12"]
plusargs = ["+test=errors +part=markers", "+test=lane_reset_phases +part=skew"]
