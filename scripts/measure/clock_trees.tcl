# Clock skew and insertion delay per domain

set measure_name clock_trees
source [file join [file dirname [info script]] load_design.tcl]
load_timing

set skew_limit [measure_env MEASURE_SKEW_MAX 80]
set insertion_limits [measure_env MEASURE_INSERTION_MAX {core_clk 350 cfg_clk 420 lane0_clk 350 lane1_clk 350 lane2_clk 350 lane3_clk 350}]
set domains [dict keys $insertion_limits]
foreach domain $domains {
  if {![llength [get_clocks -quiet $domain]]} {
    measure_fail "the constraints define no clock $domain"
  }
}

# Registers that make a generated clock, such as the configuration clock
# divider, are its source and no sink of the tree
set clock_sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
      dict set clock_sources [get_full_name $cell] 1
    }
  }
}
measure_note "clock sources left out: [lsort [dict keys $clock_sources]]"

# Sort the clock pins of registers and macros into domains. A pin that
# sees a generated clock and its master counts in the generated domain.
set tree_cells {}
set clocked_macros {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    foreach clock $clocks {
      dict set tree_cells [get_name $clock] [get_full_name $cell] 1
    }
    continue
  }
  set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
  if {[get_property $cell is_clock_gate] || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[dict exists $clock_sources [get_full_name $cell]]} {
    continue
  }
  if {!$macro && ![get_property $pin is_register_clock]} {
    continue
  }
  if {$macro && ![get_property $pin is_clock]} {
    continue
  }
  set domain ""
  foreach clock $clocks {
    set name [get_name $clock]
    if {$name in $domains && ($domain eq "" || [get_property $clock is_generated])} {
      set domain $name
    }
  }
  if {$domain eq ""} {
    continue
  }
  set late [expr {$ps_per_unit * [get_property $pin arrival_max_rise]}]
  set kind [expr {$macro ? "macros" : "registers"}]
  lappend arrivals($domain,$kind) [list $late [string map {\\ ""} [get_full_name $pin]]]
  if {$macro} {
    dict set clocked_macros [string map {\\ ""} [get_full_name $cell]] $domain
  }
}

# Stop where an SRAM has no clock pin in a domain, since its arrival would
# drop out of the skew and insertion figures unseen
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $clocked_macros $name]} {
    measure_fail "SRAM $name has no clock pin reached by [join $domains {, }]"
  }
}
measure_note "SRAM clock pins counted as sinks: [dict size $clocked_macros]"

# Report each domain
foreach domain $domains {
  set item ${domain}_$corner
  if {![info exists arrivals($domain,registers)]} {
    measure_fail "no register is clocked by $domain"
  }
  if {![dict exists $tree_cells $domain]} {
    measure_fail "$domain has no clock buffer, so its tree is not built"
  }
  set edge [expr {[lindex [[get_clocks $domain] waveform] 0] * 1e12}]

  # Registers alone, latest and earliest
  set registers [lsort -real -index 0 $arrivals($domain,registers)]
  set total 0.0
  foreach entry $registers {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $registers]}]
  measure_note [format "%-10s %5d registers, %4d tree cells, arrival %.1f to %.1f ps, mean %.1f" \
      $domain [llength $registers] [dict size [dict get $tree_cells $domain]] \
      [expr {[lindex $registers 0 0] - $edge}] [expr {[lindex $registers end 0] - $edge}] [expr {$mean - $edge}]]

  # SRAM clock pins, against the mean of the registers
  set macros {}
  if {[info exists arrivals($domain,macros)]} {
    set macros $arrivals($domain,macros)
    set macro_latest 0.0
    foreach entry $macros {
      set late [lindex $entry 0]
      measure_note [format "  macro %-40s arrival %7.1f ps, %+7.1f ps from the register mean" \
          [lindex $entry 1] [expr {$late - $edge}] [expr {$late - $mean}]]
      set macro_latest [expr {max($macro_latest, $late - $edge)}]
    }
    measure_figure macro_insertion_ps $item $macro_latest "" "" ""
  }

  # Judge every sink, registers and SRAM clock pins alike
  set sinks [lsort -real -index 0 [concat $arrivals($domain,registers) $macros]]
  set earliest [lindex $sinks 0]
  set latest [lindex $sinks end]
  measure_note [format "  %d sinks with %d SRAM clock pins, arrival %.1f to %.1f ps" \
      [llength $sinks] [llength $macros] [expr {[lindex $earliest 0] - $edge}] [expr {[lindex $latest 0] - $edge}]]
  measure_note "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
  measure_figure clock_skew_ps $item [expr {[lindex $latest 0] - [lindex $earliest 0]}] $skew_limit max \
      "earliest [lindex $earliest 1], latest [lindex $latest 1]"
  measure_figure insertion_ps $item [expr {[lindex $latest 0] - $edge}] [dict get $insertion_limits $domain] max \
      "latest [lindex $latest 1]"
}
exit [expr {$measure_misses ? 3 : 0}]
