# Caliente-RSE functional mode

# Core clock
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan is off, and the bypass mux passes the divider.
set_case_analysis 0 [get_ports scan_mode]

# Scan is off, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Configuration clock, defined on the mux after the divider's clock gate so
# that the tree builder sees one clock on that pin. It is high for the first
# half of every second core_clk cycle.
set bypass_out [get_pins -of_objects [get_cells u_clk/u_bypass] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} $bypass_out
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Forwarded configuration clock on its pin, which the AXI4-Lite fabric runs on
create_generated_clock -name cfg_clk_out -source $bypass_out -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

# Lane clocks, recovered by each PHY lane
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 6600.7 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 150 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 10 [get_clocks lane${lane}_clk]
}

# Derates, drivers, loads and exceptions
source [file join [file dirname [info script]] rse_common.tcl]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Lane inputs, against the lane clock at its pin
foreach lane {0 1 2 3} {
  set inputs [rse_find get_ports "lane${lane}_data* lane${lane}_valid"]
  set_input_delay -clock lane${lane}_clk -max 2600 $inputs
  set_input_delay -clock lane${lane}_clk -min 0 $inputs
}

# AXI4-Stream
set outside [at_mean_arrival core_clk]
set stream_outputs [rse_find get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$outside -max 470 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 425 [rse_find get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [rse_find get_ports m_axis_tready]

# AXI4-Lite, against the forwarded clock
set outside [at_mean_arrival cfg_clk_out]
set lite_inputs [rse_find get_ports s_axil_* -filter "direction == input"]
set lite_outputs [rse_find get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$outside -max 1030 $lite_inputs
set_input_delay {*}$outside -min 0 $lite_inputs
set_output_delay {*}$outside -max 1030 $lite_outputs
set_output_delay {*}$outside -min 0 $lite_outputs

# The forwarded clock itself ends on its pin as data of cfg_clk, which
# checks only that it leaves within the period.
set_output_delay -clock cfg_clk 0 [rse_find get_ports cfg_clk_out]

# Scan ports, at 40% of the period of their chain's clock
set clock_periods {core_clk 941.18 cfg_clk 1882.36 lane0_clk 6600.7 lane1_clk 6600.7 lane2_clk 6600.7 lane3_clk 6600.7}
source [file join [file dirname [info script]] rse_scan.tcl]
