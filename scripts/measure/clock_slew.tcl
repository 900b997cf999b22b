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
  measure_note "the constraints set no clock-path max_transition, so slews are reported unchecked"
}

# Collect every pin that a clock reaches, and the clock ports
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set slew [expr {$ps_per_unit * [get_property $pin slew_max]}]
  foreach clock $clocks {
    lappend slews([get_name $clock]) [list $slew [string map {\\ ""} [get_full_name $pin]]]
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
exit [expr {$measure_misses ? 3 : 0}]
