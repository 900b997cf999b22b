# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# default assumes a far more resistive layer and overbuilds the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would put them
# on a macro tree of their own, balanced apart from the registers that
# they talk to, so they are hung on the register tree once it stands.
set ::rse_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::rse_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock: [llength $::rse_macro_clocks] SRAM clock pins held back from the tree"

# Return the clock gate that drives a net, through buffers and inverters
proc rse_gate_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  error "clock: no clock gate found behind [$net getName]"
}

# Find the clock gate of the configuration clock divider and the bypass
# mux input that carries core_clk in shift mode. Both are moved to the root of the core
# tree once it is built, so that cfg_clk starts at about the same point in
# either mode and its tree ends near the core tree's insertion delay.
set block [ord::get_db_block]
set bypass [$block findInst u_clk/u_bypass]
set ::rse_divider [rse_gate_behind [[$bypass findITerm B1] getNet]]
set ::rse_root_pins [list [$::rse_divider findITerm CLK] [$bypass findITerm A1]]
set ::rse_core_root [[[$bypass findITerm A1] getNet] getName]

# Take both off the core_clk net until then. The tree builder balances
# core_clk by the arrivals that OpenSTA gives its sinks, and behind the
# bypass mux the cfg_clk registers have none from the core_clk net, since
# cfg_clk is a clock of its own there. It took them as arriving at 0 and
# padded the core_clk root with a delay chain for them.
foreach pin $::rse_root_pins {
  $pin disconnect
}

# Size the inverters between the divider and the bypass mux, since repair
# leaves clock nets alone. Synthesis put an INVx1 there in run 13, which
# slowed cfg_clk's start by 87 ps and failed setup into the descriptor RAM.
set net [[$bypass findITerm B1] getNet]
while {[set driver [[$net getFirstOutput] getInst]] ne $::rse_divider} {
  set master [[$driver getMaster] getName]
  if {[regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_} $master -> kind]} {
    replace_cell [$driver getName] ${kind}x4_ASAP7_75t_SL
    puts "clock: [$driver getName] between the divider and the bypass mux is now ${kind}x4_ASAP7_75t_SL, was $master"
  }
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set net [$pin getNet]
    }
  }
}

# Make the divider's gate and the bypass mux SLVT. The mux's RVT cell took
# 68 ps at SS in the first tree of the gated design, which left cfg_clk 1 ps
# inside its insertion limit.
foreach inst [list $::rse_divider $bypass] {
  set slow_master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $slow_master {_ASAP7_75t_SL} fast_master]} {
    replace_cell [$inst getName] $fast_master
    puts "clock: [$inst getName] is now $fast_master, was $slow_master"
  }
}

# Take the buffer that drives cfg_clk_out off the tree root. It is hung on
# a leaf beside the AXI4-Lite registers, so that the forwarded clock leaves
# in phase with them.
set port_net [[$block findBTerm cfg_clk_out] getNet]
set ::rse_forward [[$port_net getFirstOutput] getInst]
foreach pin [$::rse_forward getITerms] {
  if {[$pin isInputSignal]} {
    set ::rse_forward_root [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "clock: forwarding buffer [$::rse_forward getName] held back from the tree"

# Size the clock gates. A branch gate drives the tree of its unit. A leaf
# gate drives its flops with no tree below it, so it gets a cell that meets
# the clock slew limit on that load, and the tree builder skips its net. A
# gate whose flops are spread is split first, since on the first tree 143
# clock pins behind spread leaf gates had up to 93.5 ps of slew at TT, and
# a tree below them put their flops a level later than the rest (108.1 ps
# of skew with trees above a span of 45 um). A leaf gate with more flops
# keeps a tree. Two buffer levels below each of the 551 leaf gates of
# release 1.0 cost about 35 ps of insertion delay and most of the clock
# cells' leakage.

# Return the half perimeter in um of the box around a gate and its sinks
proc rse_sink_span {inst net} {
  set x0 ""
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq ""} {
    return 0.0
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Move a gate to the centre of its sinks. Detailed placement after the
# tree puts it on a legal site nearby. A gate leaves its fence only when
# asked, since a leaf gate stays in its lane's fence.
proc rse_to_centre {inst net {leave_fence 0}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "clock: gate [$inst getName] drives no sink"
  }
  set group [$inst getGroup]
  if {$leave_fence && $group ne "NULL"} {
    $group removeInst $inst
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  return $count
}

# Return the sink pins of a net in the upper half of their order along the
# longer side of their box, or nothing for fewer than two sinks
proc rse_upper_half {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $pin $x $y]
  }
  if {[llength $sinks] < 2} {
    return {}
  }
  set xs [lsort -integer [lmap entry $sinks {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $sinks {lindex $entry 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  return [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
}

# Split a leaf gate whose flops span more than RSE_LEAF_GATE_MAX_SPAN um,
# halving its flops along the longer side until each part lies within the
# span. Each new gate shares the enable and test enable of the first, so
# every part stays one gate from its branch, and it joins the first gate's
# fence. Return the gates as pairs of gate and output net.
proc rse_split {inst net} {
  if {[rse_sink_span $inst $net] <= $::env(RSE_LEAF_GATE_MAX_SPAN)} {
    return [list [list $inst $net]]
  }
  set block [ord::get_db_block]
  set moved [rse_upper_half $net]
  if {![llength $moved]} {
    return [list [list $inst $net]]
  }

  # Copy the gate with every input on its nets
  incr ::rse_split_index
  set name split_${::rse_split_index}_[string map {/ _ \\ "" [ _ ] _ . _} [$inst getName]]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach pin [$inst getITerms] {
    set terminal [[$pin getMTerm] getName]
    if {$terminal eq "GCLK" || [$pin getNet] eq "NULL"} continue
    [$clone findITerm $terminal] connect [$pin getNet]
  }
  set clone_net [odb::dbNet_create $block ${name}_gclk]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach pin $moved {
    $pin disconnect
    $pin connect $clone_net
  }
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $clone
  }
  return [concat [rse_split $inst $net] [rse_split $clone $clone_net]]
}

set branch_master [[ord::get_db] findMaster $::env(RSE_CLOCK_GATE_CELL)]
set small_master [[ord::get_db] findMaster $::env(RSE_LEAF_GATE_CELL)]
set large_master [[ord::get_db] findMaster $::env(RSE_LEAF_GATE_LARGE_CELL)]
set ::rse_branch_gates {}
set ::rse_split_index 0
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $::rse_divider} continue
  if {[regexp {^u_branch_[a-z0-9]+/} [$inst getName]]} {
    $inst swapMaster $branch_master
    lappend ::rse_branch_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}
set skip_nets {}
set leaf_counts {0 0 0}
foreach inst $leaf_gates {
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 > $::env(RSE_LEAF_GATE_MAX_SINKS)} {
    $inst swapMaster $branch_master
    lset leaf_counts 2 [expr {[lindex $leaf_counts 2] + 1}]
    continue
  }
  foreach part [rse_split $inst $net] {
    lassign $part gate gate_net
    set sinks [rse_to_centre $gate $gate_net]
    if {$sinks > $::env(RSE_LEAF_GATE_SMALL_SINKS)} {
      $gate swapMaster $large_master
      lset leaf_counts 1 [expr {[lindex $leaf_counts 1] + 1}]
    } else {
      $gate swapMaster $small_master
      lset leaf_counts 0 [expr {[lindex $leaf_counts 0] + 1}]
    }
    lappend skip_nets $gate_net
  }
}
puts "clock: $::rse_split_index leaf gates added by splitting gates whose flops span more than $::env(RSE_LEAF_GATE_MAX_SPAN) um"
puts "clock: [llength $::rse_branch_gates] branch gates, leaf gates without a tree: [lindex $leaf_counts 0] $::env(RSE_LEAF_GATE_CELL), [lindex $leaf_counts 1] $::env(RSE_LEAF_GATE_LARGE_CELL), and [lindex $leaf_counts 2] with a tree"

# Skip the leaf gates' nets by their database objects, since their escaped
# names do not survive set_cts_config's argument parsing
foreach net $skip_nets {
  cts::set_skip_clock_nets $net
}

# Place each branch gate at the centre of its sinks, so that the root tree
# carries core_clk to the middle of each unit and the gate drives a short
# trunk. The gate leaves the root fence, and detailed placement after the
# tree puts it on a legal site nearby.
set dbu [$block getDbUnitsPerMicron]
foreach inst $::rse_branch_gates {
  set count [rse_to_centre $inst [[$inst findITerm GCLK] getNet] 1]
  lassign [$inst getLocation] x y
  puts [format "clock: branch gate %s at (%.1f, %.1f), the centre of %d sinks" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}

# Estimate the placed wires before the tree is built, so that the delay
# chains that the tree builder sizes by OpenSTA's arrivals see wire loads
# and not pin loads alone
estimate_parasitics -placement
