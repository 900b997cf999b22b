# Scan port budgets

# A chain never leaves its domain, so each pair of scan ports is timed on
# that domain's clock.
source [file join [file dirname [info script]] rse_chains.tcl]
set chain_clocks {}
foreach {clock count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set chains [llength [rse_find get_ports scan_in*]]
if {[llength $chain_clocks] != $chains} {
  error "constraints: [llength $chain_clocks] chains allotted to clocks, $chains scan inputs"
}

# Find each clock's reference once
set scan_reference [dict create]
foreach clock [lsort -unique [concat core_clk $chain_clocks]] {
  dict set scan_reference $clock [at_mean_arrival $clock]
}

# Scan controls, on the core clock. The mode gives each clock's period,
# because a generated clock has none until it is propagated.
set controls [rse_find get_ports {scan_en scan_mode}]
set budget [expr {0.4 * [dict get $clock_periods core_clk]}]
set_input_delay {*}[dict get $scan_reference core_clk] -max $budget $controls
set_input_delay {*}[dict get $scan_reference core_clk] -min 0 $controls

# Chain inputs and outputs, each on its chain's clock. The flow's hold
# sessions set ::rse_scan_hold_margin to repair the inputs with that much
# more hold than sign-off asks (ps), and sign-off leaves it unset.
set scan_hold_margin 0
if {[info exists ::rse_scan_hold_margin]} {
  set scan_hold_margin $::rse_scan_hold_margin
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set budget [expr {0.4 * [dict get $clock_periods $clock]}]
  set scan_input [rse_find get_ports "scan_in\[$chain\]"]
  set scan_output [rse_find get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $scan_reference $clock] -max $budget $scan_input
  set_input_delay {*}[dict get $scan_reference $clock] -min [expr {-$scan_hold_margin}] $scan_input
  set_output_delay {*}[dict get $scan_reference $clock] -max $budget $scan_output
  set_output_delay {*}[dict get $scan_reference $clock] -min 0 $scan_output
}
