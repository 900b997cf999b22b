# Constraints of one mode at the block's pins

source [file join [file dirname [info script]] session.tcl]
set mode [views_env VIEWS_MODE]
set sdc_file [views_env VIEWS_SDC]
set out_file [views_env VIEWS_SDC_OUT]

# Take one corner a session, since with several loaded a divided clock
# gets the slow latency up to its divider at the fast corner too. The
# slow session writes the max budgets, and the fast one adds the min
# budgets to its file.
set corner [views_env VIEWS_CORNER]
set session_side [dict get {slow max fast min} $corner]
views_read_corner $corner

# Read the mode's constraints against the built tree, so that each port
# budget names its reference register, and then the parasitics, which
# the timer needs again after a load is set
if {![file exists $sdc_file]} {
  views_fail "constraints $sdc_file are missing"
}
set ::clock_tree_built 1
read_sdc $sdc_file
views_read_parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set divide [expr {[get_property [get_clocks cfg_clk] period] / [get_property [get_clocks core_clk] period]}]
set waveform [expr {round($divide) == 2 ? {-edges {1 2 5}} : {-divide_by 1}}]

# Write them out resolved, one command to a line
close [file tempfile resolved_file]
write_sdc -no_timestamp $resolved_file
set stream [open $resolved_file]
set text [read $stream]
close $stream
file delete $resolved_file
set commands [split [regsub -all {\\\n\s*} $text " "] \n]
puts "views: [llength $commands] lines resolved from $sdc_file"

# Return the clock arrival at a pin, late for a max delay at the slow
# corner and early for a min delay at the fast corner
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    views_fail "no clock arrives at $pin"
  }
  return $value
}

# Find where each clock arrives at the block's edge. Clocks on input pins
# start there, cfg_clk_out at its driver.
set bypass_out [get_full_name [get_pins -of_objects [get_cells u_clk/u_bypass] -filter "direction == output"]]
set forward_driver [get_full_name [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm cfg_clk_out] getNet] getName]] \
  -filter "direction == output"]]
dict set edge_arrival cfg_clk_out $session_side [arrival $forward_driver $session_side]
dict set edge_arrival cfg_clk $session_side [arrival $bypass_out $session_side]
puts "views: cfg_clk_out leaves [format %.1f [dict get $edge_arrival cfg_clk_out $session_side]] ps\
  after core_clk ($corner, $session_side)"

# Sort the resolved commands into those that integration reads
set units {}
set clocks {}
set modes {}
set drivers {}
set loads {}
set exceptions {}
set delays [dict create]
set dropped [dict create]
foreach line $commands {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  set internal [regexp {get_pins|get_cells|get_nets} $line]
  switch -- $command {
    set_units {
      lappend units $line
    }
    create_clock {
      lappend clocks $line
    }
    create_generated_clock {
      if {[regexp {\-name cfg_clk_out } $line]} {
        lappend clocks "create_generated_clock -name cfg_clk_out -source \[get_ports {core_clk}\] $waveform\
          \[get_ports {cfg_clk_out}\]"
      } else {
        dict incr dropped "$command on an inner pin"
      }
    }
    set_clock_uncertainty {
      if {[regexp {(^|[\s\{])cfg_clk([\s\}]|$)} $line]} {
        dict incr dropped "$command of cfg_clk"
      } else {
        lappend clocks $line
      }
    }
    set_case_analysis {
      if {$internal} {
        dict incr dropped "$command on inner pins"
      } else {
        lappend modes $line
      }
    }
    set_driving_cell {
      lappend drivers [regsub {\s*\[get_ports \{[^\}]*\}\]\s*$} $line ""]
    }
    set_load {
      lappend loads [regsub {\s*\[get_ports \{[^\}]*\}\]\s*$} $line ""]
    }
    set_max_delay - set_false_path {
      if {$internal || [regexp {get_clocks} $line]} {
        dict incr dropped "$command inside the block"
      } else {
        lappend exceptions $line
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {^(\S+) ([-0-9.]+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> command value options port]} {
        views_fail "port delay not understood: $line"
      }
      if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $options -> clock]} {
        views_fail "port delay without a clock: $line"
      }
      if {$port eq "cfg_clk_out"} {
        dict incr dropped "$command on the forwarded clock"
        continue
      }
      set sides [expr {[regexp {\-max} $options] ? "max" : [regexp {\-min} $options] ? "min" : "max min"}]
      set edge [expr {[regexp {\-rise} $options] ? "-rise " : [regexp {\-fall} $options] ? "-fall " : ""}]
      set clock_fall [expr {[regexp {\-clock_fall} $options] ? "-clock_fall " : ""}]
      set reference ""
      regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
      set pin_clock [expr {$clock eq "cfg_clk" ? "cfg_clk_out" : $clock}]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      foreach side $sides {
        if {$side ne $session_side} {
          continue
        }

        # Count the delay from the clock at the block's edge. A reset pin
        # only names its domain's clock, since its flight ignores latency.
        if {[string match *_rst_n $port]} {
          dict lappend delays [list $command $pin_clock $side $clock_fall$edge [format %.1f $value]] $port
          continue
        }
        set from [expr {$reference ne "" ? [arrival $reference $side] :
          [dict exists $edge_arrival $clock] ? [dict get $edge_arrival $clock $side] : 0.0}]
        set to [expr {[dict exists $edge_arrival $pin_clock] ? [dict get $edge_arrival $pin_clock $side] : 0.0}]
        set shifted [format %.1f [expr {$value + $sign * ($from - $to)}]]
        dict lappend delays [list $command $pin_clock $side $clock_fall$edge $shifted] $port
      }
    }
    default {
      dict incr dropped $command
    }
  }
}

# Every input needs one driver and every output one load
foreach {name list} [list driver $drivers load $loads] {
  if {[llength [lsort -unique $list]] != 1} {
    views_fail "the mode gives [llength [lsort -unique $list]] kinds of $name, not one"
  }
}

# Write the budgets of this side, one line for each group of ports
set budgets {}
foreach key [lsort [dict keys $delays]] {
  lassign $key command clock side flags value
  set ports [join [lsort -dictionary [dict get $delays $key]]]
  lappend budgets "$command $value -clock \[get_clocks {$clock}\] -$side ${flags}-add_delay \[get_ports {$ports}\]"
}

# Write the constraints from the slow session, and add the min budgets
# to them from the fast one
if {$session_side eq "max"} {
  set stream [open $out_file w]
  puts $stream "# Caliente-RSE $mode mode at the block's pins"
  puts $stream "# Generated by scripts/views/constraints.tcl from [file tail $sdc_file] on the final layout."
  puts $stream "# Budgets counted from a register's clock inside the block are shifted to the"
  puts $stream "# clock at the pin, max delays at SS (late) and min delays at FF (early)."
  puts $stream ""
  if {[llength $units]} {
    puts $stream [join $units \n]
    puts $stream ""
  }
  puts $stream "# Clocks"
  puts $stream [join $clocks \n]
  puts $stream ""
  puts $stream "# Mode"
  puts $stream [join [lsort -unique $modes] \n]
  puts $stream ""
  puts $stream "# Drivers and loads"
  puts $stream "[lindex $drivers 0] \[all_inputs\]"
  puts $stream "[lindex $loads 0] \[all_outputs\]"
  puts $stream ""
  puts $stream "# Port budgets"
  puts $stream [join $budgets \n]
  puts $stream ""
  puts $stream "# Reset pins"
  puts $stream [join $exceptions \n]
  close $stream
} else {
  set max_file [views_env VIEWS_SDC_MAX]
  if {![file exists $max_file]} {
    views_fail "the slow session's constraints $max_file are missing"
  }
  set stream [open $max_file]
  set text [read $stream]
  close $stream
  set split [string first "\n\n# Reset pins\n" $text]
  if {$split < 0} {
    views_fail "$max_file has no reset pin section"
  }
  set stream [open $out_file w]
  puts -nonewline $stream "[string range $text 0 [expr {$split - 1}]]\n[join $budgets \n][string range $text $split end]"
  close $stream
}

set ported 0
dict for {key ports} $delays {
  incr ported [llength $ports]
}
puts "views: $out_file: mode $mode, [llength $clocks] clock commands, [dict size $delays] $session_side budget groups over $ported port sides"
dict for {what count} $dropped {
  puts "views: left out $what ($count)"
}
