# Parasitics of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc

# Extract at each corner from the kit's rules
# This session writes no database, because extract_parasitics rewrites
# every wire in memory without the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_routed.spef
puts "eco: parasitics written"
