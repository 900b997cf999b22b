# Functional hold repair after the tree, at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::rse_scan_hold_margin $::env(RSE_SCAN_HOLD_MARGIN)
load_design 4_cts.odb 4_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, as the tree stage does
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(RSE_FLOW)/hold_repair.tcl

# Legalize, keeping the new buffers in their fences
source $::env(RSE_FLOW)/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "func: $::env(CORNERS) corner, after repair"
report_worst_slack -min
report_worst_slack -max
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
puts "func: hold repair done"
