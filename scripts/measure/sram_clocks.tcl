# SRAM clock paths

set measure_name sram_clocks
source [file join [file dirname [info script]] load_design.tcl]

# Each macro must take its clock through its own unit's branch gate and
# through no other gate, so that it runs on every edge its unit runs.
set expected_gates {
  u_banks.bank0.u_macro    u_branch_banks
  u_banks.bank1.u_macro    u_branch_banks
  u_banks.bank2.u_macro    u_branch_banks
  u_banks.bank3.u_macro    u_branch_banks
  u_reasm.flow_ram.u_macro u_branch_reasm
  u_reasm.desc_ram.u_macro u_branch_reasm
  u_rss.ind_ram.u_macro    u_branch_rss
}
set clock_port core_clk

proc plain_name {name} {
  return [string map {\\ "" / .} $name]
}

# classify each master once
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![info exists master_kinds($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match ICGx*_ASAP7_75t_* $name]} {
      set master_kinds($name) gate
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
      set master_kinds($name) inverter
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set master_kinds($name) buffer
    } else {
      set master_kinds($name) other
    }
  }
  return $master_kinds($name)
}

# Walk from a clock pin to its source. The result is a dict with the source
# (a port, or the cell where the walk stopped), the gates passed, the
# inverter count and the cells on the way.
proc trace_clock {iterm} {
  set gates {}
  set inverters 0
  set cells {}
  set net [$iterm getNet]
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [dict create source "an unconnected pin" gates $gates inverters $inverters cells $cells]
    }
    set ports [$net getBTerms]
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $ports] + [llength $drivers] != 1} {
      return [dict create source "net [$net getName] with [llength $ports] ports and [llength $drivers] drivers" \
        gates $gates inverters $inverters cells $cells]
    }
    if {[llength $ports]} {
      return [dict create source "port [[lindex $ports 0] getName]" gates $gates inverters $inverters cells $cells]
    }

    # step back through the driving cell
    set inst [[lindex $drivers 0] getInst]
    set inst_name [plain_name [$inst getName]]
    set kind [master_kind [$inst getMaster]]
    lappend cells "$inst_name ([[$inst getMaster] getName])"
    switch $kind {
      gate {
        lappend gates $inst_name
        set input [$inst findITerm CLK]
      }
      buffer -
      inverter {
        if {$kind eq "inverter"} {
          incr inverters
        }
        set input ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal]} {
            set input $candidate
          }
        }
      }
      default {
        return [dict create source "cell $inst_name ([[$inst getMaster] getName])" \
          gates $gates inverters $inverters cells $cells]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [dict create source "cell $inst_name with no clock input" gates $gates inverters $inverters cells $cells]
    }
    set net [$input getNet]
  }
  return [dict create source "a path of more than 200 cells" gates $gates inverters $inverters cells $cells]
}

# find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name [$inst getName]] $inst
  }
}
set found [lsort [dict keys $macros]]
set wanted [lsort [dict keys $expected_gates]]
if {$found ne $wanted} {
  measure_fail "the design holds the macros {$found}, not {$wanted}"
}

# trace each macro's clock pin and check its gates
set faults 0
foreach name $wanted {
  set inst [dict get $macros $name]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    measure_fail "$name ([[$inst getMaster] getName]) has no pin clk"
  }
  set path [trace_clock $pin]
  set gates [dict get $path gates]
  set gate_units {}
  foreach gate $gates {
    lappend gate_units [lindex [split $gate .] 0]
  }
  set expected [dict get $expected_gates $name]
  set problems {}
  if {[dict get $path source] ne "port $clock_port"} {
    lappend problems "the path ends at [dict get $path source], not at port $clock_port"
  }
  if {![llength $gates]} {
    lappend problems "it passes no clock gate, not $expected"
  } elseif {$gate_units ne [list $expected]} {
    lappend problems "it passes [llength $gates] gates ([join $gates {, }]), not $expected alone"
  }
  if {[dict get $path inverters] % 2} {
    lappend problems "it passes [dict get $path inverters] inverters, which invert the clock"
  }
  set summary "[llength [dict get $path cells]] cells, gates: [join $gates {, }]"
  if {[llength $problems]} {
    incr faults
    measure_note "FAIL $name: [join $problems {; }] ($summary)"
    foreach cell [dict get $path cells] {
      puts "  $cell"
    }
  } else {
    measure_note "ok   $name: $clock_port through $expected ($summary)"
  }
}

if {$faults} {
  measure_note "FAIL: $faults of [llength $wanted] macros take their clock through other than their own branch gate"
  exit 3
}
measure_note "PASS: each of the [llength $wanted] macros takes core_clk through its own branch gate alone"
exit 0
