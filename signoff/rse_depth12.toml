include = "signoff/rse.toml"
name = "rse-depth12"

# Deepest elastic buffer
[[extra_bench]]
top = "rse_tb"
files = ["model/rse_model.sv", "tb/rse_traffic.sv", "tb/rse_axil_master.sv", "tb/rse_axis_sink.sv",
         "tb/rse_lane_clock.sv", "tb/rse_port_driver.sv", "tb/rse_tb.sv"]
defines = ["RSE_EB_DEPTH=12"]
plusargs = ["+test=stress +part=skew", "+test=errors +part=links", "+test=errors +part=markers",
            "+test=lane_reset_phases +part=skew"]
