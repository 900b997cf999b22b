# Hold buffers by cause

set measure_name hold_buffers
source [file join [file dirname [info script]] load_design.tcl]

# Find the hold buffers, which repair_timing names hold<N> in the module of
# the net that it splits
set holds {}
foreach cell [get_cells -hierarchical *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  set leaf [lindex [split $name /] end]
  if {![string match hold* $leaf]} {
    continue
  }
  if {![regexp {^hold[0-9]+$} $leaf]} {
    measure_fail "cannot read $name as a hold buffer name, which is hold followed by a number"
  }
  if {![get_property $cell is_buffer]} {
    measure_fail "hold buffer $name is a [get_property $cell ref_name], not a buffer"
  }
  dict set holds $name $cell
}
if {![dict size $holds]} {
  measure_fail "the design has no hold buffer, no instance is named hold followed by a number"
}
measure_note "[dict size $holds] hold buffers"
load_timing

# Return the domain of a clock pin. A pin that sees a generated clock and
# its master belongs to the generated clock.
proc pin_domain {pin} {
  set domain ""
  foreach clock [get_property $pin clocks] {
    if {$domain eq "" || [get_property $clock is_generated]} {
      set domain [get_name $clock]
    }
  }
  return $domain
}

# Return the domain of a register or SRAM from its clock pin
proc cell_domain {cell} {
  set name [get_full_name $cell]
  if {![info exists ::cell_domains($name)]} {
    set ::cell_domains($name) ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && ([get_property $pin is_register_clock] || [get_property $pin is_clock])} {
        set ::cell_domains($name) [pin_domain $pin]
        break
      }
    }
  }
  return $::cell_domains($name)
}

proc is_macro {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# Link each hold buffer to the hold buffer that drives it, if any
set heads {}
foreach {name cell} $holds {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    measure_fail "hold buffer $name has [llength $input] inputs and [llength $output] outputs"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set parent ""
  if {[llength $driver] == 1} {
    set driver_name [string map {\\ ""} [get_full_name [get_cells -of_objects $driver]]]
    if {[dict exists $holds $driver_name]} {
      set parent $driver_name
    }
  }
  dict set parents $name $parent
  if {$parent eq ""} {
    dict set heads $name [list $input $output]
  }
}

# Count the buffers of each chain at its head
foreach name [dict keys $holds] {
  set head $name
  set depth 0
  while {[dict get $parents $head] ne ""} {
    set head [dict get $parents $head]
    if {[incr depth] > [dict size $holds]} {
      measure_fail "hold buffers loop back on themselves at $name"
    }
  }
  dict incr chain_buffers $head
}
measure_note "[dict size $heads] chains, longest [tcl::mathfunc::max {*}[dict values $chain_buffers]] buffers"

# Trace each chain back to its startpoints and on to its endpoints
foreach {head pins} $heads {
  lassign $pins input output
  set starts [get_fanin -to $input -flat -startpoints_only -trace_arcs all]
  set ends [get_fanout -from $output -flat -endpoints_only -trace_arcs all]
  if {![llength $starts] || ![llength $ends]} {
    measure_fail "chain at $head has [llength $starts] startpoints and [llength $ends] endpoints"
  }

  # Startpoints: ports and the clocks of registers and SRAMs
  set start_ports {}
  set start_domains {}
  foreach pin $starts {
    if {[get_property $pin is_port]} {
      lappend start_ports [get_full_name $pin]
    } elseif {[set domain [pin_domain $pin]] ne ""} {
      dict set start_domains $domain 1
    }
  }

  # Endpoints: SRAM pins, scan inputs, other register pins and ports
  set end_kinds {}
  set end_domains {}
  set end_cells {}
  set unit ""
  foreach pin $ends {
    set pin_name [string map {\\ ""} [get_full_name $pin]]
    if {$unit eq ""} {
      set unit [lindex [split $pin_name /] 0]
    }
    if {[get_property $pin is_port]} {
      dict set end_kinds [expr {[string match scan_out* $pin_name] ? "scan" : "port"}] 1
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} {
      dict set end_kinds sram 1
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      dict set end_kinds scan 1
    } else {
      dict set end_kinds data 1
      dict set end_cells [get_full_name $cell] 1
    }
    if {[set domain [cell_domain $cell]] ne ""} {
      dict set end_domains $domain 1
    }
  }
  dict set traced $head [dict create starts $start_ports start_domains [dict keys $start_domains] \
      end_kinds [dict keys $end_kinds] end_domains [dict keys $end_domains] end_cells [dict keys $end_cells] unit $unit]
}

# Registers that capture lane inputs, from the chains that start at a lane
# port, so that a chain into them from elsewhere is counted with the lane
set capture_lane {}
foreach {head chain} $traced {
  foreach port [dict get $chain starts] {
    if {[regexp {^lane([0-9]+)_} $port -> lane]} {
      foreach cell [dict get $chain end_cells] {
        dict set capture_lane $cell $lane
      }
    }
  }
}

# Classify each chain, the first cause that fits. A chain crosses when one of
# its endpoints is clocked by a domain that none of its startpoints has, even
# if other endpoints share the start's domain.
set crossing_shared 0
set causes {lane_inputs sram_pins crossings scan other}
foreach cause $causes {
  set buffers($cause) 0
  set chain_count($cause) 0
}
foreach {head chain} $traced {
  set lane ""
  foreach port [dict get $chain starts] {
    regexp {^lane([0-9]+)_} $port -> lane
  }
  foreach cell [dict get $chain end_cells] {
    if {$lane eq "" && [dict exists $capture_lane $cell]} {
      set lane [dict get $capture_lane $cell]
    }
  }
  set kinds [dict get $chain end_kinds]
  set from [dict get $chain start_domains]
  set to {}
  foreach domain [dict get $chain end_domains] {
    if {$domain ni $from} {
      lappend to $domain
    }
  }
  set scan_start 0
  foreach port [dict get $chain starts] {
    if {[string match scan_in* $port]} {
      set scan_start 1
    }
  }
  if {$lane ne ""} {
    set cause lane_inputs
    dict incr lane_buffers $lane [dict get $chain_buffers $head]
    foreach port [dict get $chain starts] {
      if {[string match lane${lane}_* $port]} {
        dict set lane_ports $lane $port 1
      }
    }
  } elseif {"sram" in $kinds} {
    set cause sram_pins
  } elseif {[llength $from] && [llength $to]} {
    set cause crossings
    dict incr crossing_pairs "[join $from /] to [join $to /]" [dict get $chain_buffers $head]
    if {[llength $to] < [llength [dict get $chain end_domains]]} {
      incr crossing_shared [dict get $chain_buffers $head]
    }
  } elseif {$scan_start || $kinds eq "scan"} {
    set cause scan
  } else {
    set cause other
  }
  incr buffers($cause) [dict get $chain_buffers $head]
  incr chain_count($cause)
  dict incr units($cause) [dict get $chain unit] [dict get $chain_buffers $head]
  set origin registers
  foreach port [dict get $chain starts] {
    regsub {\[[0-9]+\]$} $port "" origin
  }
  dict incr origins($cause) $origin [dict get $chain_buffers $head]
}

# Report the causes
set total [dict size $holds]
set counted 0
foreach cause $causes {
  incr counted $buffers($cause)
}
if {$counted != $total} {
  measure_fail "$counted hold buffers classified out of $total"
}
set measure_digits 0
measure_figure hold_buffers "" $total "" "" ""
foreach cause $causes {
  set share [expr {100.0 * $buffers($cause) / $total}]
  measure_note [format "%-12s %5d buffers in %5d chains, %5.1f%%" $cause $buffers($cause) $chain_count($cause) $share]
  if {[info exists units($cause)]} {
    set by_unit [lsort -integer -decreasing -stride 2 -index 1 $units($cause)]
    set listed {}
    foreach {unit count} [lrange $by_unit 0 11] {
      lappend listed "$unit $count"
    }
    measure_note "  by unit of the first endpoint: [join $listed {, }]"
    set listed {}
    foreach {origin count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $origins($cause)] 0 11] {
      lappend listed "$origin $count"
    }
    measure_note "  by start, port or registers: [join $listed {, }]"
  }
  measure_figure hold_buffers $cause $buffers($cause) "" "" ""
  set measure_digits 1
  measure_figure hold_buffers_pct $cause $share "" "" ""
  set measure_digits 0
}
if {[info exists crossing_pairs]} {
  foreach {pair count} [lsort -integer -decreasing -stride 2 -index 1 $crossing_pairs] {
    measure_note "  crossing $pair: $count buffers"
  }
  measure_note "  crossings that also end in their own domain: $crossing_shared buffers"
}
set measure_digits 1

# Read the lane inputs' minimum input delays back from the constraints
set sdc_copy [file tempfile sdc_name]
close $sdc_copy
write_sdc $sdc_name
set stream [open $sdc_name]
set sdc_text [read $stream]
close $stream
file delete $sdc_name
set min_input_delay {}
foreach line [split $sdc_text \n] {
  if {![regexp {^set_input_delay\s+(-?[0-9.]+)\s+(.*)$} $line -> value arguments] || [string match *-max* $arguments]} {
    continue
  }
  if {![regexp {\[get_ports\s+\{([^\}]*)\}\]} $arguments -> ports] && ![regexp {\[get_ports\s+([^\s\]]+)\]} $arguments -> ports]} {
    measure_fail "cannot read the ports in: $line"
  }
  foreach port $ports {
    if {[regexp {^lane([0-9]+)_} $port -> lane]} {
      set delay [expr {$value * $ps_per_unit}]
      if {![dict exists $min_input_delay $lane] || $delay < [dict get $min_input_delay $lane]} {
        dict set min_input_delay $lane $delay
      }
    }
  }
}

# Compare the lane capture clocks with the minimum input delay
if {![info exists lane_buffers]} {
  measure_note "no hold buffer sits on a lane input"
}
foreach {cell lane} $capture_lane {
  lappend capture_cells($lane) $cell
}
foreach lane [lsort -integer [array names capture_cells]] {
  if {![dict exists $min_input_delay $lane]} {
    measure_fail "the constraints set no minimum input delay on the lane $lane inputs"
  }
  set late {}
  set slack {}
  foreach name $capture_cells($lane) {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend late [expr {$ps_per_unit * [get_property $pin arrival_max_rise]}]
      } elseif {[get_property $pin lib_pin_name] eq "D"} {
        lappend slack [expr {$ps_per_unit * [get_property $pin slack_min]}]
      }
    }
  }
  set edge [expr {[lindex [[get_clocks lane${lane}_clk] waveform] 0] * 1e12}]
  set latest [expr {[tcl::mathfunc::max {*}$late] - $edge}]
  set earliest [expr {[tcl::mathfunc::min {*}$late] - $edge}]
  set ports [dict size [dict get $lane_ports $lane]]
  set count [dict get $lane_buffers $lane]
  set delay [dict get $min_input_delay $lane]
  measure_note [format "lane%s: %d buffers on %d inputs (%.1f each), %d capture registers clocked at %.1f to %.1f ps, minimum input delay %.1f ps, least hold slack %.1f ps" \
      $lane $count $ports [expr {double($count) / $ports}] [llength $capture_cells($lane)] \
      $earliest $latest $delay [tcl::mathfunc::min {*}$slack]]
  measure_figure lane_capture_clock_ps lane${lane}_$corner $latest "" "" ""
  measure_figure lane_min_input_delay_ps lane${lane} $delay "" "" ""
}
exit 0
