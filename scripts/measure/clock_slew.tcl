# Slew at every pin of the clock trees

set measure_name clock_slew
source [file join [file dirname [info script]] load_design.tcl]
load_timing
set mode [measure_env MEASURE_MODE func]

# Read the clock-path limits back from the constraints as applied
set sdc_copy [file tempfile sdc_name]
close $sdc_copy
write_sdc $sdc_name
set stream [open $sdc_name]
set sdc_text [read $stream]
close $stream
file delete $sdc_name
set limits {}
foreach line [split $sdc_text \n] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments] || ![string match *-clock_path* $arguments]} {
    continue
  }
  if {![regexp {([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $arguments -> value names]} {
    measure_fail "cannot read the clock-path limit in: $line"
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
if {![dict size $limits]} {
  measure_note "the constraints set no clock-path max_transition, so only the clock pins are judged"
}

# Clock pins of registers and SRAMs are held to sign-off's clock-pin slew
# limit at its corner. Sign-off itself leaves the SRAM pins out.
set pin_limit [measure_env MEASURE_CLOCK_PIN_SLEW_MAX 60]
set pin_limit_corners [measure_env MEASURE_CLOCK_PIN_SLEW_CORNERS tt]

# Collect every pin that a clock reaches, and the clock ports
set clocked_macros {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set slew [expr {$ps_per_unit * [get_property $pin slew_max]}]
  set name [string map {\\ ""} [get_full_name $pin]]
  foreach clock $clocks {
    lappend slews([get_name $clock]) [list $slew $name]
  }

  # Register and SRAM clock pins
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
  if {$macro && [get_property $pin is_clock]} {
    dict set clocked_macros [string map {\\ ""} [get_full_name $cell]] $slew
  } elseif {![get_property $pin is_register_clock]} {
    continue
  }
  foreach clock $clocks {
    lappend pin_slews([get_name $clock]) [list $slew $name]
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set slew [expr {$ps_per_unit * [get_property $source slew_max]}]
      lappend slews([get_name $clock]) [list $slew [get_full_name $source]]
    }
  }
}
if {![info exists slews]} {
  measure_fail "no pin is reached by a clock"
}

# Stop where an SRAM clock pin is not reached, since it would drop out unseen
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $clocked_macros $name]} {
    measure_fail "SRAM $name has no clock pin reached by a clock"
  }
  measure_note [format "SRAM %-32s clock pin slew %.1f ps" $name [dict get $clocked_macros $name]]
}

# Check each clock against its limit
foreach clock [lsort [array names slews]] {
  set item ${clock}_${mode}_$corner
  set sorted [lsort -real -decreasing -index 0 $slews($clock)]
  set worst [lindex $sorted 0]
  measure_note [format "%-12s %6d pins, worst %.1f ps at %s" $clock [llength $sorted] [lindex $worst 0] [lindex $worst 1]]
  if {![dict exists $limits $clock]} {
    measure_figure clock_slew_ps $item [lindex $worst 0] "" "" ""
    continue
  }
  set limit [expr {[dict get $limits $clock] * $ps_per_unit}]
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] <= $limit} {
      break
    }
    puts [format "  over %.1f ps: %-50s %.1f ps" $limit [lindex $entry 1] [lindex $entry 0]]
    incr over
  }
  measure_figure clock_slew_ps $item [lindex $worst 0] $limit max \
      "$over pins over, worst [lindex $worst 1]"
}

# Check the clock pins of each clock
if {![array exists pin_slews]} {
  measure_fail "no register or SRAM clock pin is reached by a clock"
}
set judged [expr {$corner in $pin_limit_corners}]
foreach clock [lsort [array names pin_slews]] {
  set item ${clock}_${mode}_$corner
  set sorted [lsort -real -decreasing -index 0 $pin_slews($clock)]
  set worst [lindex $sorted 0]
  measure_note [format "%-12s %6d clock pins, worst %.1f ps at %s" $clock [llength $sorted] [lindex $worst 0] [lindex $worst 1]]
  if {!$judged} {
    measure_figure clock_pin_slew_ps $item [lindex $worst 0] "" "" ""
    continue
  }
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] <= $pin_limit} {
      break
    }
    puts [format "  over %.1f ps: %-50s %.1f ps" $pin_limit [lindex $entry 1] [lindex $entry 0]]
    incr over
  }
  measure_figure clock_pin_slew_ps $item [lindex $worst 0] $pin_limit max \
      "$over clock pins over, worst [lindex $worst 1]"
}
exit [expr {$measure_misses ? 3 : 0}]
