# Clock tree completion and timing repair

set block [ord::get_db_block]

# Return the net that feeds the input of a clock buffer or inverter
proc rse_buffer_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Rename the clock gates that the tree builder cloned. It clones a gate
# whose sinks form distant groups and gives the clone a name with the
# hierarchy divider in it, which the SPEF readers then take as a path, so
# the clone's nets lost their parasitics in the measurements.
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]] || [string first / [$inst getName]] < 0} continue
  set name [string map {/ _ \\ "" [ _ ] _ . _} [$inst getName]]
  puts "clock: clock gate [$inst getName] renamed $name"
  $inst rename $name
  set net [[$inst findITerm GCLK] getNet]
  if {[string first / [$net getName]] >= 0} {
    $net rename [string map {/ _ \\ "" [ _ ] _ . _} [$net getName]]
  }
}

# Return the first clock gate above a clock buffer, through buffers and
# inverters, or NULL where the walk reaches a port
proc rse_gate_above {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [rse_buffer_input $inst]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# Take out the delay buffers that the tree builder put below the leaf
# gates. It skips their nets when it builds the trees, but its latency
# balance still padded some of them, and on global routes of the first
# tree a reassembly register behind such a buffer arrived 80 ps after
# another register of the same branch.
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set gate [rse_gate_above $inst]
  if {$gate eq "NULL"} continue
  if {$::env(RSE_DELAY_BUFFERS_KEPT) eq "branch" && [regexp {^u_branch_[a-z0-9]+/} [$gate getName]]} continue
  set input_net [rse_buffer_input $inst]
  set output_net [[$inst findITerm Y] getNet]
  foreach pin [$output_net getITerms] {
    if {[$pin getInst] eq $inst} continue
    $pin disconnect
    $pin connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "clock: $removed delay buffers below the leaf gates removed"

# Split a leaf buffer whose sinks span more than RSE_LEAF_BUFFER_MAX_SPAN
# um, halving its sinks along the longer side, as for the leaf gates. The
# tree builder clusters sinks up to 50 um across, and in run 43 one leaf
# buffer of the root registers drove 13 sinks on both sides of the bonding
# units with 77.6 ps of clock slew at TT on 9 of them. Each new buffer
# takes its input from the first one's net, so its sinks stay at the same
# depth. Return the buffers as pairs of buffer and output net.
proc rse_split_buffer {inst net} {
  if {[rse_sink_span $inst $net] <= $::env(RSE_LEAF_BUFFER_MAX_SPAN)} {
    return [list [list $inst $net]]
  }
  set block [ord::get_db_block]
  set moved [rse_upper_half $net]
  if {![llength $moved]} {
    return [list [list $inst $net]]
  }

  # Copy the buffer on the same input net
  incr ::rse_buffer_split_index
  set name clkbuf_split_$::rse_buffer_split_index
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  [$clone findITerm A] connect [rse_buffer_input $inst]
  [$clone findITerm VDD] connect [$block findNet VDD]
  [$clone findITerm VSS] connect [$block findNet VSS]
  set clone_net [odb::dbNet_create $block clknet_split_$::rse_buffer_split_index]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach pin $moved {
    $pin disconnect
    $pin connect $clone_net
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $clone
  }
  return [concat [rse_split_buffer $inst $net] [rse_split_buffer $clone $clone_net]]
}

# Return 1 for a dummy load of the tree builder, a cell whose output
# drives nothing
proc rse_dummy_load {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# A leaf net drives registers and gates, and the tree builder's dummy
# loads, which left one leaf of run 44 unsplit with 78.4 ps of slew at TT
set ::rse_buffer_split_index 0
set spread {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} continue
  set leaf 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    if {![[$load getMaster] isSequential] && ![rse_dummy_load $load]} {
      set leaf 0
    }
  }
  if {$leaf && [rse_sink_span $inst $net] > $::env(RSE_LEAF_BUFFER_MAX_SPAN)} {
    lappend spread [list $inst $net]
  }
}
foreach entry $spread {
  lassign $entry inst net
  set span [rse_sink_span $inst $net]
  set parts [rse_split_buffer $inst $net]
  foreach part $parts {
    rse_to_centre {*}$part
  }
  puts [format "clock: leaf buffer %s split in %d, its sinks spanned %.1f um" [$inst getName] [llength $parts] $span]
}
puts "clock: [llength $spread] leaf buffers split, $::rse_buffer_split_index buffers added"

# Return 1 when a tree net reaches the root net through buffers and
# inverters alone, so that no clock gate lies between them
proc rse_ungated_below {net root} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [rse_buffer_input $inst]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Collect the leaf nets of the tree, those that clock registers and leaf
# gates alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} continue
  set registers 0
  set others 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set load [[$pin getInst] getMaster]
    if {[$load isSequential]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers && !$others} {
    lappend leaves $net
  }
}
puts "clock: [llength $leaves] leaf nets found"

# Hang a pin on the nearest ungated leaf of the tree below a root net.
# With a buffer cell given, the pin is listed for a buffer of its own at
# the pin, so that its load stays off the leaf and its slew is set by a
# short wire. The buffer stands in for a leaf gate, so the pin sees about
# the arrival of the flops behind the leaf's gates.
proc rse_hang {pin root leaves {buffer_cell ""}} {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    if {![rse_ungated_below $net $root]} continue
    set best $net
    set best_distance $distance
  }
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {$best eq "NULL"} {
    error "clock: no ungated leaf of $root for $name"
  }
  if {$buffer_cell eq ""} {
    $pin connect $best
    puts [format "clock: %s on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
    return
  }
  $pin connect $best
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend ::rse_macro_buffers [list $name [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  puts [format "clock: %s on %s, %.1f um away, to be buffered at the pin" \
    $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# Hang each SRAM clock pin on its own tree. A macro's clock pin is as heavy
# as a dozen registers and lies up to 80 um from the nearest leaf driver.
set ::rse_macro_buffers {}
foreach entry $::rse_macro_clocks {
  lassign $entry name root
  rse_hang [[$block findInst $name] findITerm clk] $root $leaves [lindex $::env(CTS_BUF_LIST) 0]
}

# Insert the clock buffers by odb, since insert_buffer crashes in odb's
# name uniquifier on this hierarchical netlist. Detailed placement
# legalizes them below.
proc rse_clock_buffer {pin name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set parent [$pin getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on clkbuf_$name at ([format %.1f $x], [format %.1f $y])"
}

set index 0
foreach entry $::rse_macro_buffers {
  lassign $entry name x y
  set pin [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  rse_clock_buffer $pin macro_$index $x $y
  incr index
}

# Move the divider and the bypass mux's core_clk input to the root
set root [$block findNet $::rse_core_root]
foreach pin $::rse_root_pins {
  $pin disconnect
  $pin connect $root
  puts "clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on $::rse_core_root"
}

# Give the divider a buffer of its own beside it. The root net runs from
# the north pin to the first buffers of the tree, and on that wire the
# divider's clock pin had 69 ps of slew at TT, over the 60 ps limit.
set dbu [$block getDbUnitsPerMicron]
lassign [$::rse_divider getLocation] x y
rse_clock_buffer [$::rse_divider findITerm CLK] divider [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]

# Hang the forwarding buffer of cfg_clk_out beside the AXI4-Lite registers
foreach pin [$::rse_forward getITerms] {
  if {[$pin getNet] eq "NULL" && [$pin isInputSignal]} {
    rse_hang $pin $::rse_forward_root $leaves
  }
}

# Give a register that stands far from its tree driver a buffer halfway
# along the wire. The busy flags of the units sit near the root logic at
# the north edge, and u_parse/busy lay 103 um from its driver with 67.6 ps
# of clock slew at TT on global routes, over the 60 ps limit.
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV|ICG)} [$driver_master getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lassign [[$pin getInst] getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $::env(RSE_CLOCK_SINK_REACH)} {
      lappend far_pins [list $pin [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}] $distance]
    }
  }
}
set index 0
foreach entry $far_pins {
  lassign $entry pin x y distance
  puts [format "clock: %s is %.1f um from its driver" [[$pin getInst] getName] $distance]
  rse_clock_buffer $pin far_$index $x $y
  incr index
}

# Order each scan chain along the tree
source $::env(RSE_FLOW)/scan_reorder.tcl

# Read the constraints again, now against the built tree, so that port
# budgets count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(RSE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the groups at the core_clk root against the built trees
source $::env(RSE_FLOW)/cts_balance.tcl
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at both corners. Hold is repaired after this session, one
# corner a session, because with both corners loaded the fast corner's
# cfg_clk and cfg_clk_out carry slow latency.
repair_timing_helper -setup

# Legalize, keeping the new buffers in their fences
source $::env(RSE_FLOW)/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
