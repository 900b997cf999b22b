# Constraints shared by both modes

# Return what a query finds, and stop on an empty match
proc rse_find {command args} {
  set found [$command {*}$args]
  if {![llength $found]} {
    error "constraints: '$command $args' matches nothing"
  }
  return $found
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry a
# wider derate than the cells around them.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [rse_find get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [rse_find get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reset pins, each given its own domain's clock
set reset_ports [rse_find get_ports {core_rst_n cfg_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk lane0_rst_n lane0_clk lane1_rst_n lane1_clk
                      lane2_rst_n lane2_clk lane3_rst_n lane3_clk} {
  set_input_delay -clock $clock 0 [get_ports $port]
}

# Reset pins are asynchronous and each reaches only its reset
# synchronizers, so their flight is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from $reset_ports

# Reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# Lane crossings
set core_clock [rse_find get_clocks core_clk]
set error_sync [rse_find get_pins u_error_sync/stage1*/D]
set wake_sync [rse_find get_pins u_wake_sync/stage1*/D]
foreach lane {0 1 2 3} {
  set buffer u_lane$lane/u_buffer
  set write_gray [rse_find get_cells $buffer/write_gray*]
  set write_sync [rse_find get_pins $buffer/u_write_sync/stage1*/D]
  set read_gray [rse_find get_cells $buffer/read_gray*]
  set read_sync [rse_find get_pins $buffer/u_read_sync/stage1*/D]
  set entries [rse_find get_cells $buffer/g_entry*part*]
  set error_toggle [rse_find get_cells u_lane$lane/error_toggle*]
  set wake_toggle [rse_find get_cells $buffer/wake_toggle*]

  # The write pointer is Gray coded into a two-flop synchronizer, so only
  # its flight to the first stage is bounded, which keeps its bits within
  # one core cycle of each other.
  set_max_delay 750 -ignore_clock_latency -from $write_gray -to $write_sync

  # The write pointer crossing has no hold relation.
  set_false_path -hold -from $write_gray -to $write_sync

  # The read pointer crosses back to the lane the same way.
  set_max_delay 750 -ignore_clock_latency -from $read_gray -to $read_sync

  # The read pointer crossing has no hold relation.
  set_false_path -hold -from $read_gray -to $read_sync

  # An entry is read only after the synchronized write pointer shows it,
  # two core cycles or more after its write, so the read path into the
  # bonded word is bounded to one core period.
  set_max_delay 941 -ignore_clock_latency -from $entries -to $core_clock

  # An entry is held for two core cycles or more before it is read.
  set_false_path -hold -from $entries -to $core_clock

  # The sync error toggle changes at most once a lane cycle and is read
  # through a two-flop synchronizer at the core_clk root.
  set_max_delay 941 -ignore_clock_latency -from $error_toggle -to $error_sync

  # The sync error toggle has no hold relation.
  set_false_path -hold -from $error_toggle -to $error_sync

  # The wake toggle steps with the write pointer, at most once a lane
  # cycle, and is read through a two-flop synchronizer at the root.
  set_max_delay 941 -ignore_clock_latency -from $wake_toggle -to $wake_sync

  # The wake toggle has no hold relation.
  set_false_path -hold -from $wake_toggle -to $wake_sync
}
