# Leakage recovery session

# Load one mode at one corner. With both corners loaded, the generated
# clocks' latencies mix them, so each check gets a session of its own.
set mode $::env(RSE_LEAKAGE_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "leakage: a session loads one corner, not '$corner'"
}
if {$mode eq "shift"} {
  source $::env(RSE_FLOW)/shift_views.tcl
}
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(RSE_LEAKAGE_DB) 5_3_$mode.sdc
set_propagated_clock [all_clocks]

# Read the extracted wires. A database without its SPEF yet is timed on
# its global routes, written to a SPEF and read back, because replace_cell
# drops the estimated parasitics of every net on the cell it changes,
# while those read from a SPEF stay.
if {[env_var_exists_and_non_empty RSE_LEAKAGE_SPEF]} {
  set spef_file $::env(RESULTS_DIR)/$::env(RSE_LEAKAGE_SPEF)
  puts "leakage: $mode mode at $corner, extracted parasitics"
} else {
  set spef_file $::env(RESULTS_DIR)/5_3_estimated_$corner.spef
  estimate_parasitics -global_routing -spef_file $spef_file
  puts "leakage: $mode mode at $corner, parasitics estimated from global routing"
}
read_spef $spef_file

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set swap_file $::env(RESULTS_DIR)/5_3_leakage_swaps.txt
set setup_margin $::env(RSE_LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(RSE_LEAKAGE_HOLD_MARGIN)

# Map each standard cell to its timing instance and flavour
set cells [dict create]
set flavours [dict create]
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "leakage: [$inst getName] is a [$master getName], not an ASAP7 standard cell"
  }
  dict set cells [$inst getName] $cell
  dict set flavours [$inst getName] $flavour
}
puts "leakage: [dict size $cells] standard cells"

# Return a master one flavour slower, or nothing for RVT
proc rse_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc rse_master {name} {
  return [get_property [dict get $::cells $name] ref_name]
}

# Swap a cell's master for one of the same footprint
proc rse_replace {name master} {
  set inst [$::block findInst $name]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "leakage: $name is a [$old getName], and $master has another footprint"
  }
  if {![replace_cell [dict get $::cells $name] $master]} {
    error "leakage: $name cannot take $master"
  }
}

# Give cells back their old master, and return the swaps that stay
proc rse_undo {names swaps} {
  foreach name $names {
    rse_replace $name [lindex [dict get $swaps $name] 0]
    dict unset swaps $name
  }
  return $swaps
}

# Return the worst slack through a cell's data pins in picoseconds, or
# nothing where no constrained path runs through them
proc rse_cell_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [dict get $::cells $name]] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || ![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the endpoints within a margin, each with its slack in
# picoseconds and the pins of its worst path. Path objects go stale once
# timing changes, so only their pins are kept: the path's own, and the
# clock pins of a register at its end, whose loads set the capture
# clock's arrival.
proc rse_short_paths {check margin} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {[dict exists $found $pin] && $slack >= [lindex [dict get $found $pin] 0]} continue
    set iterms {}
    foreach path_pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {[string match *dbITerm $iterm]} {
        lappend iterms $iterm
      }
    }
    set endpoint [sta::sta_to_db_pin [$end pin]]
    if {[string match *dbITerm $endpoint]} {
      foreach iterm [[$endpoint getInst] getITerms] {
        if {[$iterm isClocked]} {
          lappend iterms $iterm
        }
      }
    }
    dict set found $pin [list $slack $iterms]
  }
  return $found
}

# Return the slack of each endpoint within a margin
proc rse_short_endpoints {check margin} {
  set found [dict create]
  dict for {pin entry} [rse_short_paths $check $margin] {
    dict set found $pin [lindex $entry 0]
  }
  return $found
}

# Return the swapped cells nearest a path's pins. Its own cells and the
# other loads of its nets come first. OpenSTA carries the worst slew of a
# cell's inputs to its output, so a slower cell can also slow a path that
# only its output slew reaches through a side input. Those are searched
# back a level at a time.
proc rse_path_swaps {iterms swaps} {
  set visited [dict create]
  for {set level 0} {$level <= $::env(RSE_LEAKAGE_SEARCH_LEVELS)} {incr level} {
    set found {}
    set inputs {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $visited $net]} continue
      dict set visited $net 1
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $swaps [$inst getName]]} {
          lappend found [$inst getName]
        }
        if {[$other isOutputSignal]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend inputs $input
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return [lsort -unique $found]
    }
    set iterms $inputs
  }
  return {}
}

# Return the swapped cells on the nets of some instance pins
proc rse_net_swaps {iterms swaps} {
  set found {}
  foreach iterm $iterms {
    if {![string match *dbITerm $iterm] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $swaps $name]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# Undo swaps until no endpoint within the margin has lost slack against
# the baseline, and return the swaps that stay. Incremental delay
# calculation leaves differences of a few thousandths of a picosecond
# after many swaps and undos, so losses up to 0.01 ps count as none.
proc rse_guard {check margin baseline swaps} {
  set full_update 0
  for {set round 1} {$round <= 10} {incr round} {
    set lost 0
    set worst 0.0
    set least ""
    set undo {}
    set losers {}
    dict for {pin entry} [rse_short_paths $check $margin] {
      lassign $entry slack iterms
      set before [expr {[dict exists $baseline $pin] ? [dict get $baseline $pin] : $margin}]
      if {$slack >= $before - 0.01} continue
      incr lost
      set worst [expr {max($worst, $before - $slack)}]
      set least [expr {$least eq "" ? $slack : min($least, $slack)}]
      lappend losers [format "%s at %.3f ps" $pin $slack]
      lappend undo {*}[rse_path_swaps $iterms $swaps]
    }
    set undo [lsort -unique $undo]
    puts [format "leakage: %s guard round %d, %d endpoints within %s ps lost up to %.3f ps, %d swaps undone" \
      $check $round $lost $margin $worst [llength $undo]]
    if {!$lost} {
      return $swaps
    }
    if {![llength $undo]} {
      # A loss that stands after a full retiming, with no swap within the
      # search and the endpoint still met, is kept and reported. On the
      # gated design one hold endpoint at FF lost 0.080 ps this way.
      if {$full_update && $least >= 0.0} {
        puts "leakage: $check guard keeps $lost endpoints that lost slack with no swapped cell near their paths and still meet: [join $losers {, }]"
        return $swaps
      }
      if {$full_update} {
        error "leakage: $lost $check endpoints lost slack with no swapped cell near their paths"
      }

      # Time every delay again from scratch before judging a loss that no
      # swap explains, since incremental delay calculation drifts after many
      # swaps and undos.
      puts "leakage: $check guard round $round, no swapped cell near the loss, every delay timed again"
      sta::delays_invalid
      set full_update 1
      continue
    }
    set swaps [rse_undo $undo $swaps]
  }
  error "leakage: the $check guard did not settle in 10 rounds"
}

# Return the driver pins over a slew or capacitance limit
proc rse_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Undo the swaps that drive or load a net with a new slew or capacitance
# miss
proc rse_limit_guard {baseline swaps} {
  for {set round 1} {$round <= 10} {incr round} {
    set new {}
    foreach pin [rse_limit_pins] {
      if {$pin ni $baseline} {
        lappend new $pin
      }
    }
    if {![llength $new]} {
      puts "leakage: limit guard round $round, no new slew or capacitance miss"
      return $swaps
    }
    set iterms {}
    foreach pin [get_pins -quiet $new] {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
    set undo [rse_net_swaps $iterms $swaps]
    puts "leakage: limit guard round $round, [llength $new] new slew or capacitance misses, [llength $undo] swaps undone"
    if {![llength $undo]} {
      error "leakage: [llength $new] new slew or capacitance misses with no swapped cell on their nets, such as [lindex $new 0]"
    }
    set swaps [rse_undo $undo $swaps]
  }
  error "leakage: the limit guard did not settle in 10 rounds"
}

# Record the baseline of the checks that this corner binds
proc rse_baseline {} {
  global corner setup_margin hold_margin
  set baseline [dict create]
  if {$corner eq $::env(RSE_SETUP_CORNER)} {
    dict set baseline setup [rse_short_endpoints setup $setup_margin]
  }
  dict set baseline hold [rse_short_endpoints hold $hold_margin]
  dict set baseline limits [rse_limit_pins]
  puts [format "leakage: baseline of %s setup and %d hold endpoints within the margins, %d slew or capacitance misses" \
    [expr {[dict exists $baseline setup] ? [dict size [dict get $baseline setup]] : "no"}] \
    [dict size [dict get $baseline hold]] [llength [dict get $baseline limits]]]
  return $baseline
}

# Run every guard of the baseline until none undoes a swap
proc rse_guards {baseline swaps} {
  global setup_margin hold_margin
  while 1 {
    set before [dict size $swaps]
    if {[dict exists $baseline setup]} {
      set swaps [rse_guard setup $setup_margin [dict get $baseline setup] $swaps]
    }
    set swaps [rse_guard hold $hold_margin [dict get $baseline hold] $swaps]
    set swaps [rse_limit_guard [dict get $baseline limits] $swaps]
    if {[dict size $swaps] == $before} {
      return $swaps
    }
  }
}

# Report the cells by flavour, the SLVT share, the leakage and the slack
proc rse_report {when} {
  global cells scene
  set counts {R 0 L 0 SL 0}
  set leakage {R 0.0 L 0.0 SL 0.0}
  dict for {name cell} $cells {
    regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour
    dict incr counts $flavour
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex [sta::instance_power $cell $scene] 2]}]
  }
  set total [dict size $cells]
  puts "leakage: $when, at $::corner"
  foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "leakage: %-4s %6d cells, %5.1f%%, leakage %.3f mW" $label [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $total}] [expr {1e3 * [dict get $leakage $flavour]}]]
  }
  set power [sta::design_power $scene]
  set standard 0.0
  foreach group {1 2 3} {
    set standard [expr {$standard + [lindex $power [expr {4 * $group + 2}]]}]
  }
  puts [format "leakage: standard cells %.3f mW, SRAMs %.3f mW" [expr {1e3 * $standard}] [expr {1e3 * [lindex $power 18]}]]
  report_worst_slack -max
  report_worst_slack -min
}

proc rse_read_swaps {} {
  set swaps [dict create]
  set stream [open $::swap_file r]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      dict set swaps [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $stream
  return $swaps
}

proc rse_write_swaps {swaps} {
  set stream [open $::swap_file w]
  dict for {name masters} $swaps {
    puts $stream [list $name {*}$masters]
  }
  close $stream
  puts "leakage: [dict size $swaps] swaps written to $::swap_file"
}

# Apply a swap list to the cells that still hold their old master
proc rse_apply_swaps {swaps} {
  dict for {name masters} $swaps {
    lassign $masters old new
    if {![dict exists $::cells $name] || [rse_master $name] ne $old} {
      error "leakage: $name is no longer a $old"
    }
    rse_replace $name $new
  }
  puts "leakage: [dict size $swaps] swaps applied"
}
