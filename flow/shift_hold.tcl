# Hold repair in scan shift mode, after the tree
#
# The tree stage repairs against the functional constraints. In shift,
# cfg_clk runs from the core clock pin through the bypass, so the paths
# between cfg_clk and core_clk registers, which are crossings in the
# functional mode, are timed as one clock and need hold there too. This
# session reads the shift constraints on the tree stage's database,
# repairs hold at both corners and legalizes. The functional constraints
# are read again by every later stage.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
