# Gray pointer arrival at the first synchronizer stage

set measure_name gray_buses
source [file join [file dirname [info script]] load_design.tcl]
load_timing 1

# Without the SDC's clock groups, every lane and core clock pair is timed
# and has no common period. The arrivals are all that is read here.
suppress_message STA 1010

set spread_limit [measure_env MEASURE_GRAY_SPREAD_MAX 250]
set launch_limit [measure_env MEASURE_GRAY_LAUNCH_MAX 750]

# Derive the pointer width from the package's default depth
set package [measure_env MEASURE_PACKAGE rtl/rse_pkg.sv]
if {![file exists $package]} {
  measure_fail "package $package is missing, so the pointer width is unknown"
}
set stream [open $package]
set package_text [read $stream]
close $stream
set depths [regexp -all -inline {localparam\s+int\s+EB_DEPTH\s*=\s*([0-9]+)\s*;} $package_text]
if {![llength $depths]} {
  measure_fail "no numeric EB_DEPTH default in $package"
}
set depth [lindex $depths end]
set bits [measure_env MEASURE_GRAY_BITS [expr {int(ceil(log(2 * $depth) / log(2)))}]]
measure_note "EB_DEPTH $depth, so $bits bits on each Gray bus"

# Find the first synchronizer stages inside the lanes
set stage_pattern {^(u_lane([0-3])[./](?:.*[./])?)stage1(?:_reg)?(?:\[([0-9]+)\])?(?:\$.*)?$}
foreach cell [all_registers -cells -edge_triggered] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {![regexp $stage_pattern $name -> sync lane bit]} {
    continue
  }
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend stages $lane $sync
  dict set stage_cells $sync $bit $cell
}
if {![info exists stages]} {
  measure_fail "no stage1 register found inside u_lane0 to u_lane3"
}
measure_note "[dict size $stage_cells] synchronizers found in the lanes"

# Time one bit from its launching clock pin to its D pin, late and early
proc time_bit {cell} {

  # Find the D and clock pins, and the capturing clock
  set data_pin ""
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set data_pin $pin
    } elseif {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$data_pin eq "" || $clock_pin eq ""} {
    measure_fail "[get_full_name $cell] has no D or no clock pin"
  }
  set capture_clocks [get_property $clock_pin clocks]
  if {[llength $capture_clocks] != 1} {
    measure_fail "[get_full_name $clock_pin] is reached by [llength $capture_clocks] clocks, not one"
  }

  # Find the launching register through the timed path
  set path [find_timing_paths -to $data_pin -path_delay max]
  if {![llength $path]} {
    measure_fail "no timed path ends at [get_full_name $data_pin]"
  }
  set launch_clock [get_property $path startpoint_clock]
  set launch_pin ""
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {
    if {[get_property $pin is_register_clock]} {
      set launch_pin $pin
    }
  }
  if {$launch_clock eq "" || $launch_pin eq ""} {
    measure_fail "[get_full_name $data_pin] is not driven from a register"
  }

  # Read the arrivals in picoseconds
  set ps $::ps_per_unit
  set edge [expr {[lindex [$launch_clock waveform] 0] * 1e12}]
  set late [expr {$ps * max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
  set early [expr {$ps * min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
  set launch_late [expr {$ps * [get_property $launch_pin arrival_max_rise]}]
  set launch_early [expr {$ps * [get_property $launch_pin arrival_min_rise]}]
  return [dict create \
      capture [get_name [lindex $capture_clocks 0]] \
      launch [get_name $launch_clock] \
      launch_pin [string map {\\ ""} [get_full_name $launch_pin]] \
      late [expr {$late - $launch_late}] early [expr {$early - $launch_early}] \
      late_latency [expr {$late - $edge}] early_latency [expr {$early - $edge}]]
}

# Pick each lane's write and read pointer synchronizers
foreach lane {0 1 2 3} {
  if {![dict exists $stages $lane]} {
    measure_fail "u_lane$lane has no first synchronizer stage"
  }
  foreach sync [lsort -unique [dict get $stages $lane]] {
    set first [dict get $stage_cells $sync [lindex [dict keys [dict get $stage_cells $sync]] 0]]
    set timing [time_bit $first]
    set capture [dict get $timing capture]
    set launch [dict get $timing launch]
    if {$capture eq "core_clk" && $launch eq "lane${lane}_clk"} {
      set direction write
    } elseif {$capture eq "lane${lane}_clk" && $launch eq "core_clk"} {
      set direction read
    } else {
      measure_note "skipping $sync ($launch to $capture)"
      continue
    }
    set width [dict size [dict get $stage_cells $sync]]
    if {![info exists bus($lane,$direction)] || $width > [dict size [dict get $stage_cells $bus($lane,$direction)]]} {
      set bus($lane,$direction) $sync
    }
  }
}

# Measure the eight buses
foreach lane {0 1 2 3} {
  foreach direction {write read} {
    set item lane${lane}_${direction}_$corner
    if {![info exists bus($lane,$direction)]} {
      measure_fail "no $direction pointer synchronizer found in u_lane$lane"
    }
    # Check the width, then time every bit
    set sync $bus($lane,$direction)
    set cells [dict get $stage_cells $sync]
    if {[dict size $cells] != $bits} {
      measure_fail "${sync}stage1 has [dict size $cells] bits, not $bits"
    }
    for {set bit 0} {$bit < $bits} {incr bit} {
      if {![dict exists $cells $bit]} {
        measure_fail "${sync}stage1\[$bit\] is missing"
      }
      set timing [time_bit [dict get $cells $bit]]
      puts [format "  %-16s bit %d  from %-40s late %7.1f early %7.1f  with latency %7.1f %7.1f ps" \
          $item $bit [dict get $timing launch_pin] [dict get $timing late] [dict get $timing early] \
          [dict get $timing late_latency] [dict get $timing early_latency]]
      foreach key {late early late_latency early_latency} {
        lappend values($key) [dict get $timing $key]
      }
      lappend sources [dict get $timing launch_pin]
    }

    # Report the bus, naming its latest bit
    set latest [lsearch -real $values(late) [tcl::mathfunc::max {*}$values(late)]]
    set cause "bit $latest from [lindex $sources $latest]"
    set launch [tcl::mathfunc::max {*}$values(late)]
    set spread [expr {$launch - [tcl::mathfunc::min {*}$values(early)]}]
    set launch_latency [tcl::mathfunc::max {*}$values(late_latency)]
    set spread_latency [expr {$launch_latency - [tcl::mathfunc::min {*}$values(early_latency)]}]
    measure_figure gray_spread_ps $item $spread $spread_limit max "latest $cause"
    measure_figure gray_launch_ps $item $launch $launch_limit max "latest $cause"
    measure_figure gray_spread_latency_ps $item $spread_latency $spread_limit max "latest $cause, launch clock latency included"
    measure_figure gray_launch_latency_ps $item $launch_latency "" "" ""
    unset values sources
  }
}
exit [expr {$measure_misses ? 3 : 0}]
