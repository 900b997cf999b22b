# Global-route parasitics of one corner

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "grt_spef: a session loads one corner, not '$corner'"
}
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_1_grt.odb 5_1_grt.sdc

# Write the wires that global routing planned, for the measurements to read
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_$corner.spef
puts "grt_spef: $corner done"
