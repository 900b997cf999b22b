# Timing model against the layout

proc check_fail {message} {
  puts "check_timing_model: FAIL: $message"
  exit 1
}

foreach name {VIEWS_LIB VIEWS_LIB_MIN VIEWS_BOUNDARY VIEWS_TOLERANCE VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set lib_file $::env(VIEWS_LIB)
set min_file $::env(VIEWS_LIB_MIN)
set boundary_file $::env(VIEWS_BOUNDARY)
set tolerance $::env(VIEWS_TOLERANCE)
set report_file $::env(VIEWS_REPORT)
foreach file [list $lib_file $min_file $boundary_file] {
  if {![file exists $file]} {
    check_fail "$file is missing"
  }
}
puts "check_timing_model: $lib_file and $min_file against $boundary_file"

# Read the block's own timing at the boundary
set clocks {}
set latency {}
set ports {}
set stream [open $boundary_file]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  switch -- [lindex $line 0] {
    mode - corner - load {
      set [lindex $line 0] [lindex $line 1]
    }
    clock {
      dict set clocks [lindex $line 1] [lindex $line 2]
    }
    generated {
      lassign $line - generated_name generated_source generated_waveform
    }
    latency {
      dict set latency [lindex $line 2] [lindex $line 3] [lindex $line 4]
    }
    port {
      lappend ports [lrange $line 1 end]
    }
    default {
      check_fail "$boundary_file line $number is not understood: $line"
    }
  }
}
close $stream
foreach name {mode corner load generated_name} {
  if {![info exists $name]} {
    check_fail "$boundary_file gives no $name"
  }
}
if {[llength $ports] < 100} {
  check_fail "$boundary_file lists only [llength $ports] ports"
}

# Write a top that holds the model, with the block's own port names
set buses {}
foreach entry $ports {
  lassign $entry port direction
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set directions $port $direction
    dict set buses $port {}
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set netlist [file rootname $report_file].v
set stream [open $netlist w]
puts $stream "module rse_check (\n[join $declarations ,\n]\n);\n  rse_top u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $stream

# Read the setup view for the longest paths and the hold view for the
# shortest
read_liberty -max $lib_file
read_liberty -min $min_file
read_verilog $netlist
link_design rse_check

# Clocks as the block presents them, without uncertainty
dict for {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
}
create_generated_clock -name $generated_name -source [get_ports $generated_source] {*}$generated_waveform \
  [get_pins u_block/$generated_name]
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

# Time every port at zero delay from its clock at the pin
foreach entry $ports {
  lassign $entry port direction clock
  if {$clock eq "-"} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# Return a slack, or an empty string where no path is timed
proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Compare each port's setup and hold slack
set worst 0.0
set worst_at "none"
set misses {}
set compared 0
set rows {}
foreach entry $ports {
  lassign $entry port direction clock block_setup block_hold
  if {$clock eq "-"} {
    continue
  }
  set model_setup [get_property [get_ports $port] slack_max]
  set model_hold [get_property [get_ports $port] slack_min]
  foreach {check block model} [list setup $block_setup $model_setup hold $block_hold $model_hold] {
    set block [finite $block]
    set model [finite $model]
    if {$block eq "" && $model eq ""} {
      continue
    }
    if {$block eq "" || $model eq ""} {
      lappend misses "$port $check: timed in [expr {$block eq "" ? "the model" : "the layout"}] only"
      continue
    }
    set difference [expr {$model - $block}]
    lappend rows [format "%-24s %-6s %-12s %10.1f %10.1f %8.1f" $port $check $clock $block $model $difference]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$port $check"
    }
    if {abs($difference) > $tolerance} {
      lappend misses "$port $check: model slack [format %.1f $model] ps, layout [format %.1f $block] ps"
    }
  }
}

# Compare the forwarded clock's latency
set driver [get_pins u_block/cfg_clk_out]
set half_period [expr {[get_property [get_clocks $generated_source] period] / 2.0}]
foreach edge {rise fall} {
  set block [dict get $latency $edge max]
  set model [get_property $driver arrival_max_$edge]
  if {$edge eq "fall"} {
    set model [expr {$model - $half_period}]
  }
  set difference [expr {$model - $block}]
  lappend rows [format "%-24s %-6s %-12s %10.1f %10.1f %8.1f" cfg_clk_out $edge latency $block $model $difference]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at "cfg_clk_out $edge latency"
  }
  if {abs($difference) > $tolerance} {
    lappend misses "cfg_clk_out $edge latency: model [format %.1f $model] ps, layout [format %.1f $block] ps"
  }
}

# Write the table and the result
set stream [open $report_file w]
puts $stream "# $lib_file against the layout, mode $mode, corner $corner, slacks in ps"
puts $stream [format "%-24s %-6s %-12s %10s %10s %8s" port check clock layout model diff]
puts $stream [join $rows \n]
foreach miss $misses {
  puts $stream "MISS $miss"
}
set summary "$mode $corner: $compared checks compared, largest difference [format %.1f $worst] ps at $worst_at,\
  [llength $misses] over $tolerance ps or missing"
puts $stream $summary
close $stream
puts "check_timing_model: $summary"
if {$compared == 0} {
  check_fail "no port was compared"
}
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "check_timing_model: MISS $miss"
  }
  check_fail "[llength $misses] misses, see $report_file"
}
puts "check_timing_model: PASS"
