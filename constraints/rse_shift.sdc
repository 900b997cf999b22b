# Caliente-RSE scan shift mode

# All five clock pins run at 100 MHz from the tester.
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 150 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# The bypass mux feeds the configuration tree from the core clock pin.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds every clock gate open and every flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# Configuration clock, the core clock through the bypass
set bypass_out [get_pins -of_objects [get_cells u_clk/u_bypass] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 $bypass_out
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Forwarded configuration clock on its pin
create_generated_clock -name cfg_clk_out -source $bypass_out -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

# Derates, drivers, loads and exceptions
source [file join [file dirname [info script]] rse_common.tcl]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Lane inputs, like every data port at 40% of the shift period
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set inputs [rse_find get_ports "lane${lane}_data* lane${lane}_valid"]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
}

# AXI4-Stream
set outside [at_mean_arrival core_clk]
set stream_outputs [rse_find get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$outside -max 4000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 4000 [rse_find get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [rse_find get_ports m_axis_tready]

# AXI4-Lite, against the forwarded clock
set outside [at_mean_arrival cfg_clk_out]
set lite_inputs [rse_find get_ports s_axil_* -filter "direction == input"]
set lite_outputs [rse_find get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $lite_inputs
set_input_delay {*}$outside -min 0 $lite_inputs
set_output_delay {*}$outside -max 4000 $lite_outputs
set_output_delay {*}$outside -min 0 $lite_outputs

# The forwarded clock ends on its pin as data of cfg_clk.
set_output_delay -clock cfg_clk -max 4000 [rse_find get_ports cfg_clk_out]
set_output_delay -clock cfg_clk -min 0 [rse_find get_ports cfg_clk_out]

# Scan ports, at 40% of the shift period
set clock_periods {core_clk 10000 cfg_clk 10000 lane0_clk 10000 lane1_clk 10000 lane2_clk 10000 lane3_clk 10000}
source [file join [file dirname [info script]] rse_scan.tcl]
