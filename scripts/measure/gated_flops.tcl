# Share of flip-flops behind clock gates

set measure_name gated_flops
source [file join [file dirname [info script]] load_design.tcl]

set target [measure_env MEASURE_GATED_MIN 90]

# Classify each master once
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![info exists master_kinds($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match ICGx*_ASAP7_75t_* $name]} {
      set master_kinds($name) gate
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set master_kinds($name) repeater
    } else {
      set master_kinds($name) cell
    }
  }
  return $master_kinds($name)
}

# Follow a clock net back through buffers and inverters to its source
proc net_source {net} {
  global net_sources
  set id [$net getId]
  if {[info exists net_sources($id)]} {
    return $net_sources($id)
  }
  set source "undriven"
  foreach bterm [$net getBTerms] {
    set source "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set source "[master_kind [$inst getMaster]] [string map {\\ ""} [$inst getName]]"
    if {[master_kind [$inst getMaster]] eq "repeater"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [net_source [$input getNet]]
        }
      }
    }
  }
  set net_sources($id) $source
  return $source
}

# Find the edge-triggered registers and their clock pins
set clock_pins [all_registers -clock_pins -edge_triggered]
if {![llength $clock_pins]} {
  measure_fail "the design has no edge-triggered register"
}

# Trace each flop's clock pin and count it under its unit
set flops 0
set gated 0
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set inst_name [string map {\\ ""} [$inst getName]]
  if {[master_kind [$inst getMaster]] eq "gate" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set source "unconnected"
  } else {
    set source [net_source $net]
  }
  if {![regexp {^([^./]+)[./]} $inst_name -> unit]} {
    set unit (top)
  }
  dict incr unit_flops $unit
  if {[lindex $source 0] eq "gate"} {
    incr gated
  } else {
    dict lappend ungated $unit "$inst_name ($source)"
  }
}

# List the ungated flops by unit
if {[info exists ungated]} {
  foreach unit [lsort [dict keys $ungated]] {
    set names [dict get $ungated $unit]
    measure_note "unit $unit: [llength $names] of [dict get $unit_flops $unit] flops ungated"
    foreach name [lsort $names] {
      puts "  $name"
    }
  }
}

# Report the share
if {!$flops} {
  measure_fail "the design has no flip-flop outside the clock gates and macros"
}
set share [expr {100.0 * $gated / $flops}]
measure_note "$gated of $flops flops are clocked through a clock gate"
measure_figure gated_flops_pct "" $share $target min "[expr {$flops - $gated}] flops ungated"
exit [expr {$measure_misses ? 3 : 0}]
