# Timing model of the ports

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set mode [views_env VIEWS_MODE]
set corner [views_env VIEWS_CORNER]
set sdc_file [views_env VIEWS_SDC]
set lib_file [views_env VIEWS_LIB]
set boundary_file [views_env VIEWS_BOUNDARY]
set chains_file [views_env VIEWS_CHAINS]
views_read_corner $corner
views_read_parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]

# Read the mode's constraints, which have no driving cells, loads or port
# delays
if {![file exists $sdc_file]} {
  views_fail "constraints $sdc_file are missing"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# cfg_clk takes every second core_clk pulse in the functional mode
set waveform [dict get {func {-edges {1 2 5}} shift {-divide_by 1}} $mode]

# Time the whole session without derates. write_timing_model sets them
# aside while it writes the model, so the forward clock's latency and the
# layout's own slacks must leave them out too.
unset_timing_derate

if {$mode eq "shift"} {

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
  # the registers behind the gates would drop out of the model. Hold each
  # scan flop on its scan input instead and leave the gates' SE free. The
  # gate's CLK to GCLK delay does not depend on SE.
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells * -filter "ref_name =~ SDF*"]
  if {![llength $scan_flops]} {
    views_fail "the database has no scan flop"
  }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "views: [llength $scan_flops] scan flops held on their scan input"
}

# Find the divider's output and the driver of the forwarded clock
set bypass_out [get_pins -of_objects [get_cells u_clk/u_bypass] -filter "direction == output"]
if {[llength $bypass_out] != 1} {
  views_fail "u_clk/u_bypass has no single output"
}
set forward_driver [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm cfg_clk_out] getNet] getName]] -filter "direction == output"]
if {[llength $forward_driver] != 1} {
  views_fail "cfg_clk_out has no single driver"
}

# Put cfg_clk on the forwarded clock's port as well. write_timing_model
# relates a check only to a clock that is defined on a port, so without
# this the AXI4-Lite ports and the cfg_clk scan chain get no arcs.
delete_generated_clock [get_clocks {cfg_clk cfg_clk_out}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] {*}$waveform \
  [list $bypass_out [get_ports cfg_clk_out]]
set_propagated_clock [get_clocks cfg_clk]
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# Write the model beside its target, which it replaces once it checks out
set library rse_top_${mode}_$corner
set new_file $lib_file.new
write_timing_model -library_name $library -cell_name rse_top $new_file
set stream [open $new_file]
set text [read $stream]
close $stream

# Return the groups of one kind directly inside text, as {start end} pairs
proc views_groups {text pattern} {
  set found {}
  foreach match [regexp -all -inline -indices $pattern $text] {
    set start [lindex $match 0]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    lappend found [list $start $index]
  }
  return $found
}

# Add offset to every number in the values of the named tables
proc views_shift_tables {group tables offset} {
  foreach table $tables {
    set pattern [string map [list TABLE $table] {(TABLE\([^)]*\)\s*\{[^\}]*values\()([^)]*)(\))}]
    if {[regexp -indices $pattern $group -> head body tail]} {
      set numbers [string range $group [lindex $body 0] [lindex $body 1]]
      set shifted [regsub -all {[-0-9.eE+]+} $numbers "\[format %.5f \[expr {&+$offset}\]\]"]
      set shifted [subst -novariables -nobackslashes $shifted]
      set group [string replace $group [lindex $body 0] [lindex $body 1] $shifted]
    }
  }
  return $group
}

# Drop the supply ports, which the model lists as plain inputs while the
# abstract has them as supply pins
foreach supply {VDD VSS} {
  set pattern "\n\[ \t\]*pin\\(\"$supply\"\\) \{\[^\{\}\]*\}"
  if {![regsub $pattern $text "" text]} {
    views_fail "$new_file has no plain pin $supply to drop"
  }
}

# Relate cfg_clk_out to core_clk. The model gives the port an arc from
# itself, since cfg_clk is defined there. cfg_clk is core_clk through a
# clock gate or the bypass mux, so in either mode each of its edges follows
# the same edge of core_clk.
set groups [views_groups $text {pin\("cfg_clk_out"\)\s*\{}]
if {[llength $groups] != 1} {
  views_fail "$new_file has no pin cfg_clk_out"
}
lassign [lindex $groups 0] pin_start pin_end
set pin_text [string range $text $pin_start $pin_end]
set tables {}
foreach range [views_groups $pin_text {timing\(\)\s*\{}] {
  set group [string range $pin_text {*}$range]
  if {![regexp {timing_type : (rising|falling)_edge;} $group -> edge]} {
    views_fail "cfg_clk_out has a timing group that is no clock edge"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set pattern [string map [list TABLE $table] {\n(\s*TABLE\([^)]*\)\s*\{[^\}]*\})}]
    if {[regexp $pattern $group -> body]} {
      dict set tables $edge $table $body
    }
  }
}
foreach {edge table} {rising cell_rise rising rise_transition falling cell_fall falling fall_transition} {
  if {![dict exists $tables $edge $table]} {
    views_fail "cfg_clk_out has no $table at the $edge edge of cfg_clk"
  }
}
set indent "\n      "
set arcs ""
foreach {edge first second} {rising cell_rise rise_transition falling cell_fall fall_transition} {
  append arcs "${indent}timing() {${indent}  related_pin : \"core_clk\";${indent}  timing_type : ${edge}_edge;"
  append arcs \n[dict get $tables $edge $first] \n[dict get $tables $edge $second] "${indent}}"
}
set first_timing [string first "timing()" $pin_text]
set pin_text "[string trimright [string range $pin_text 0 [expr {$first_timing - 1}]]]$arcs\n    \}"
set text [string replace $text $pin_start $pin_end $pin_text]

# Restore the block's own clocks for its timing at the boundary
delete_generated_clock [get_clocks cfg_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] {*}$waveform $bypass_out
create_generated_clock -name cfg_clk_out -source $bypass_out -divide_by 1 [get_ports cfg_clk_out]
set_propagated_clock [get_clocks {cfg_clk cfg_clk_out}]
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# Time every port at zero delay from its clock at the pin, with the load
# on every output. The timer takes a load that is set after the
# parasitics only once they are read again.
source $chains_file
set load 5
set_load $load [all_outputs]
views_read_parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set timed {}
set names {}
foreach port_object [get_ports *] {
  lappend names [get_full_name $port_object]
}
foreach port [lsort $names] {
  set clock [views_port_clock $port $scan_chains]
  set direction [get_property [get_ports $port] direction]
  lappend timed [list $port $direction $clock]
  if {$clock eq ""} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# Measure the forwarded clock's latency from the core_clk pin at the load,
# which the arcs related to cfg_clk_out are shifted by below. A fall
# arrives half a core_clk period after its rise, in either mode.
set forward_latency [dict create]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach edge {rise fall} {
  foreach side {max min} {
    set value [get_property $forward_driver arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      views_fail "no $side $edge arrival of cfg_clk at [get_full_name $forward_driver]"
    }
    if {$edge eq "fall"} {
      set value [expr {$value - $half_period}]
    }
    dict set forward_latency $edge $side $value
  }
}
puts "views: cfg_clk_out latency rise [format %.1f [dict get $forward_latency rise max]] ps,\
  fall [format %.1f [dict get $forward_latency fall max]] ps"

# Return the worst path end of one side over every path group, or an
# empty string. The timer gives one end for each group, so a port that
# reaches several clocks (scan_en in shift) has several.
proc views_end {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Find the setup and hold slack of each port on a path that ends, since a
# port without a load or under case analysis has a slack but no path
proc views_slacks {timed clocks} {
  set slacks [dict create]
  foreach entry $timed {
    lassign $entry port direction clock
    if {$clock eq "" || ($clocks ne "" && $clock ni $clocks)} {
      continue
    }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set end [views_end $side $from [get_ports $port]]
      if {$end ne ""} {
        dict set slacks $port $check [get_property $end slack]
      }
    }
  }
  return $slacks
}
set slacks [views_slacks $timed {}]

# Measure each output's spread between its latest and earliest arrival,
# for a rise and a fall. The model has only the latest.
set spreads [dict create]
foreach entry $timed {
  lassign $entry port direction clock
  if {$clock eq "" || $direction ne "output"} {
    continue
  }
  foreach edge {rise fall} {

    # Read each arrival at once, since the next search frees its path
    set arrivals {}
    foreach side {max min} {
      set end [views_end $side -${edge}_to [get_ports $port]]
      if {$end ne ""} {
        lappend arrivals [$end data_arrival_time]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set spreads $port $edge [sta::time_sta_ui [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]]
    }
  }
}
foreach edge {rise fall} {
  dict set spreads cfg_clk_out $edge [expr {[dict get $forward_latency $edge max] - [dict get $forward_latency $edge min]}]
}
puts "views: [dict size $spreads] outputs with a spread between their paths"

# Measure the clock pessimism that the timer removes on the ports of
# cfg_clk_out. Their registers' clock shares the path from core_clk with
# the forwarded clock, so its spread there cancels, which an arc counted
# from the pin must also leave out.
set ::sta_crpr_enabled 0
set pessimism [dict create]
dict for {port checks} [views_slacks $timed cfg_clk_out] {
  dict for {check slack} $checks {
    dict set pessimism $port $check [expr {[dict get $slacks $port $check] - $slack}]
  }
}
set ::sta_crpr_enabled 1
report_checks -path_delay min_max -group_path_count 1 > /dev/null
puts "views: [dict size $pessimism] ports on cfg_clk_out with their clock pessimism"

# Return a figure of a port, or fail where it was not measured. The reset
# pins are not timed at the boundary and keep their arcs unchanged.
set port_clocks [dict create]
foreach entry $timed {
  dict set port_clocks [lindex $entry 0] [lindex $entry 2]
}
proc views_figure {table port key} {
  if {[dict exists $table $port $key]} {
    return [dict get $table $port $key]
  }
  if {[dict get $::port_clocks $port] eq ""} {
    return 0.0
  }
  views_fail "$port has no measured $key for its model arcs"
}

# Return what a check related to cfg_clk_out leaves out at a port. On a
# port of cfg_clk_out it is the clock pessimism. An input on core_clk
# (scan_en in shift) shares no path with cfg_clk, so there it is the
# forwarded clock's spread, which the top puts between the two sides.
proc views_relief {port check edge} {
  set clock [dict get $::port_clocks $port]
  if {$clock eq "cfg_clk_out" || $clock eq ""} {
    return [views_figure $::pessimism $port $check]
  }
  return [dict get $::spreads cfg_clk_out $edge]
}

# Count the arcs related to cfg_clk_out from that clock at the pin, where
# the model gives them from the core_clk edge. A check moves later by the
# latency and a clock-to-output delay earlier, each by the side of the
# forwarded clock that the check takes. The hold view gives every
# clock-to-output arc its earliest arrival instead of its latest.
set max_text $text
set min_text $text
set shifted 0
set pins [views_groups $text {pin\("[^"]+"\)\s*\{}]
foreach range [lreverse $pins] {
  set max_pin [string range $max_text {*}$range]
  set min_pin [string range $min_text {*}$range]
  regexp {pin\("([^"]+)"\)} $max_pin -> port
  set changed 0
  foreach timing [lreverse [views_groups $max_pin {timing\(\)\s*\{}]] {
    set max_group [string range $max_pin {*}$timing]
    if {![regexp {timing_type : (\w+);} $max_group -> type]} {
      views_fail "an arc of $port has no timing type"
    }
    set forwarded [regexp {related_pin : "cfg_clk_out";} $max_group]
    if {!$forwarded && ![string match *_edge $type]} {
      continue
    }
    set edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
    set late [dict get $forward_latency $edge max]
    set early [dict get $forward_latency $edge min]
    set min_group $max_group
    switch -glob $forwarded,$type {
      1,setup_* {
        set offset [expr {$late - [views_relief $port setup $edge]}]
        set max_group [views_shift_tables $max_group {rise_constraint fall_constraint} $offset]
        set min_group $max_group
      }
      1,hold_* {
        set offset [expr {-$early - [views_relief $port hold $edge]}]
        set max_group [views_shift_tables $max_group {rise_constraint fall_constraint} $offset]
        set min_group $max_group
      }
      1,*_edge {
        set max_group [views_shift_tables $max_group {cell_rise cell_fall} \
          [expr {-$early - [views_figure $pessimism $port setup]}]]
        foreach {table output_edge} {cell_rise rise cell_fall fall} {
          set offset [expr {-$late + [views_figure $pessimism $port hold] - [views_figure $spreads $port $output_edge]}]
          set min_group [views_shift_tables $min_group $table $offset]
        }
      }
      0,*_edge {
        foreach {table output_edge} {cell_rise rise cell_fall fall} {
          if {[regexp "$table\\(" $min_group]} {
            set min_group [views_shift_tables $min_group $table [expr {-[views_figure $spreads $port $output_edge]}]]
          }
        }
      }
      default {
        views_fail "an arc of $port related to cfg_clk_out has the timing type $type"
      }
    }
    set max_pin [string replace $max_pin {*}$timing $max_group]
    set min_pin [string replace $min_pin {*}$timing $min_group]
    incr shifted $forwarded
    set changed 1
  }
  if {$changed} {
    set max_text [string replace $max_text {*}$range $max_pin]
    set min_text [string replace $min_text {*}$range $min_pin]
  }
}
if {!$shifted} {
  views_fail "$new_file has no arc related to cfg_clk_out"
}
puts "views: $shifted arcs counted from cfg_clk_out at the pin"

# Write the setup view and the hold view, read each back in a fresh
# timer and put it in place
set min_file [views_env VIEWS_LIB_MIN]
foreach {file view_text name} [list $lib_file $max_text $library $min_file $min_text ${library}_min] {
  set view_text [regsub "library\\s*\\(\\s*\"?$library\"?\\s*\\)" $view_text "library ($name)"]
  if {![regexp {cell\s*\(\s*"?rse_top"?\s*\)} $view_text]} {
    views_fail "$file holds no cell rse_top"
  }
  set stream [open $file.new w]
  puts -nonewline $stream $view_text
  close $stream
  set check [file tempfile check_file]
  puts $check "read_liberty {$file.new}"
  close $check
  set status [catch {exec sta -no_init -no_splash -exit $check_file} output]
  file delete $check_file
  if {$status || [regexp {Error} $output]} {
    views_fail "sta cannot read $file.new back:\n$output"
  }
  file rename -force $file.new $file
  set pin_count [regexp -all {\n\s*pin\(} $view_text]
  set arc_count [regexp -all {\n\s*timing\(} $view_text]
  puts "views: $file: library $name, $pin_count pins, $arc_count timing groups"
}

# Write the clocks, the load and each port's slacks
set stream [open $boundary_file w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "load $load"
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  puts $stream "clock $clock [get_property [get_clocks $clock] period]"
}
puts $stream [list generated cfg_clk_out core_clk $waveform]
foreach edge {rise fall} {
  foreach side {max min} {
    puts $stream "latency cfg_clk_out $edge $side [dict get $forward_latency $edge $side]"
  }
}
set counted 0
foreach entry $timed {
  lassign $entry port direction clock
  set setup [expr {[dict exists $slacks $port setup] ? [dict get $slacks $port setup] : ""}]
  set hold [expr {[dict exists $slacks $port hold] ? [dict get $slacks $port hold] : ""}]
  puts $stream [list port $port $direction [expr {$clock eq "" ? "-" : $clock}] $setup $hold]
  if {$setup ne ""} {
    incr counted
  }
}
close $stream
puts "views: $boundary_file: [llength $timed] ports, $counted with a timed path"
