# Hold repair in scan shift mode, after the tree
#
# The tree stage repairs against the functional constraints. In shift,
# cfg_clk runs from the core clock pin through the bypass, so the paths
# between cfg_clk and core_clk registers, which are crossings in the
# functional mode, are timed as one clock and need hold there too. This
# session reads the shift constraints on the tree stage's database, moves
# the bypass input down the core tree until cfg_clk arrives with core_clk,
# repairs hold and legalizes. It runs once for each corner, with that
# corner alone loaded, because with both loaded the fast corner's cfg_clk
# carries the slow latency of its path through the bypass. The functional
# constraints are read again by every later stage.

source $::env(RSE_FLOW)/shift_views.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::rse_scan_hold_margin $::env(RSE_SCAN_HOLD_MARGIN)
load_design 4_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, as the tree stage does
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Return the mean early arrival at a list of pins
proc rse_mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "shift: no clock arrival found"
  }
  return [expr {$total / $count}]
}

# Measure how far cfg_clk runs ahead of core_clk in shift
set core_pins [all_registers -clock core_clk -clock_pins]
set cfg_pins [all_registers -clock cfg_clk -clock_pins]
set bypass_pin [get_pins u_clk/u_bypass/A1]
set tap_arrival [get_property $bypass_pin arrival_min_rise]
set lead [expr {[rse_mean_arrival $core_pins] - [rse_mean_arrival $cfg_pins]}]
puts [format "shift: cfg_clk leads core_clk by %.1f ps, bypass input at %.1f ps" $lead $tap_arrival]

# Move the bypass input once, in the first corner's session, while it is
# still on the core clock pin's net
set block [ord::get_db_block]
set bypass [$block findInst u_clk/u_bypass]
set tap_net [[$bypass findITerm A1] getNet]
if {![llength [$tap_net getBTerms]]} {
  puts "shift: bypass input stays on [$tap_net getName]"
} else {
  # Take the bypass input from the core tree buffer that arrives later than
  # the root by about that lead, preferring near ones. In the functional mode
  # cfg_clk starts after the divider's clock-to-output and its own short
  # tree, so taken from the root in shift it leads by some 60 to 90 ps, and
  # every path from cfg_clk to core_clk registers would need hold buffers.
  set target [expr {$tap_arrival + $lead}]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$bypass getLocation] bypass_x bypass_y
  set best ""
  set best_error 1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {clkbuf_*_core_clk} $name] && ![string match {delaybuf_*_core_clk} $name]} continue
    set arrival [get_property [get_pins $name/Y] arrival_min_rise]
    set location [$inst getLocation]
    set distance [expr {(abs([lindex $location 0] - $bypass_x) + abs([lindex $location 1] - $bypass_y)) / double($dbu)}]
    set error [expr {abs($arrival - $target) + 0.05 * $distance}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "shift: no core tree buffer found for the bypass input"
  }
  set pin [$bypass findITerm A1]
  $pin disconnect
  $pin connect [[$best findITerm Y] getNet]
  estimate_parasitics -placement
  set lead [expr {[rse_mean_arrival $core_pins] - [rse_mean_arrival $cfg_pins]}]
  puts [format "shift: bypass input on %s (%.1f ps), cfg_clk now leads core_clk by %.1f ps" [$best getName] [get_property [get_pins [$best getName]/Y] arrival_min_rise] $lead]
}

puts "shift: before hold repair"
report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $::env(RSE_SHIFT_HOLD_MARGIN) -setup_margin 0 -verbose

# Legalize, keeping the new buffers in their fences
source $::env(RSE_FLOW)/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift: after hold repair"
report_worst_slack -min
report_worst_slack -max
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
puts "shift: hold repair done"
