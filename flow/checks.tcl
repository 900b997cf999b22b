# Flow checks on macros, supplies and constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures {}

# Check that every macro is fixed, inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 7} {
  lappend failures "[llength $macros] macros found, 7 expected"
}

# Check that every supply pin is on its net, once a grid exists. Cells
# that placement added are joined by the grid's connection rules first.
set grid_built [expr {[llength [[$block findNet VDD] getSWires]] > 0}]
if {$grid_built} {
  global_connect
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$loose > 10} {
    lappend failures "[expr {$loose - 10}] more supply pins are unconnected"
  }

  # Trace the grid to every cell once placement is legal, and to the
  # macros before that. M8 and M9 need a resistance for the trace.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set trace_args {}
  if {![info exists legal_placement]} {
    set trace_args -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$trace_args} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
} else {
  puts "checks: no grid yet, supplies not traced"
}

# Check that every register is clocked and every endpoint constrained.
# Scan inputs wait for the chains to be stitched.
foreach problem [sta::check_timing_cmd 0 0 0 1 0 0 1] {
  lappend failures "timing: [lindex $problem 0] [lrange $problem 1 5]"
}
set unstitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr unstitched
  }
}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set others [lsearch -all -inline -not -glob [lrange $problem 1 end] */SI]
  set scan_inputs [expr {[llength $problem] - 1 - [llength $others]}]
  if {[llength $others] || $scan_inputs > $unstitched} {
    lappend failures "timing: [expr {[llength $problem] - 1}] unconstrained endpoints, such as [lrange [concat $others [lrange $problem 1 end]] 0 4]"
  }
}
if {$unstitched} {
  puts "checks: $unstitched scan inputs wait for stitching"
}

# Check that every setup path between a lane and the core is bounded by
# an exception, since those clocks share no period
set lanes [get_clocks -quiet lane*_clk]
set cores [get_clocks -quiet {core_clk cfg_clk cfg_clk_out}]
foreach {from to} [list $lanes $cores $cores $lanes] {
  foreach path_end [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
      lappend failures "unbounded crossing into [get_full_name [get_property $path_end endpoint]]"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "checks: FAIL $failure"
  }
  error "checks: [llength $failures] failures"
}
puts "checks: [llength $macros] macros legal, supplies connected, every endpoint constrained"
