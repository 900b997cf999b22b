# Functional hold repair after global routing, at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::rse_scan_hold_margin $::env(RSE_SCAN_HOLD_MARGIN)
load_design 5_1_grt.odb 4_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source $::env(RSE_FLOW)/hold_repair.tcl

# Legalize with the RAM pin clearance in place, and route the moved nets
source $::env(RSE_FLOW)/fence_members.tcl
global_route -start_incremental
source $::env(RSE_FLOW)/pin_clearance.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$::env(CORNERS).rpt
source $::env(RSE_FLOW)/pin_clearance_remove.tcl
estimate_parasitics -global_routing
puts "func: $::env(CORNERS) corner, after repair"
report_worst_slack -min
report_worst_slack -max
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "func: hold repair done"
