# Timing and slew ECO on the routed database
#
# Reads the routed and filled database of the base flow, extracts its
# wires, repairs slew, setup and hold in the functional mode at both
# corners, and routes the change again: new and resized cells are legalized
# with every other cell locked, the wires of each net whose pins changed or
# moved are destroyed, and global routing (incremental) and detailed
# routing connect them again. The fillers go back in at the end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, at each corner from the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_routed.spef
read_spef $::env(RESULTS_DIR)/5_3_routed.spef

proc rse_eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
rse_eco_report "before repair"

# A net's signature: each pin with its cell's master, place and orientation
proc rse_net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [rse_net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, then setup, then hold
repair_design -slew_margin $::env(RSE_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(RSE_ECO_SETUP_MARGIN) \
  -sequence unbuffer,sizeup,swap,buffer,vt_swap -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(RSE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Legalize only the new and resized cells
set locked 0
set moving 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    incr locked
  } else {
    incr moving
  }
}
puts "eco: $moving new or resized cells to legalize, $locked locked"
source $::env(RSE_FLOW)/fence_members.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
set new 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name]} {
    incr new
    continue
  }
  if {[dict get $signatures $name] eq [rse_net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed and $new new nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(RSE_ROUTE_ITERATIONS) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after detailed routing"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
rse_eco_report "after repair and routing"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: done"
