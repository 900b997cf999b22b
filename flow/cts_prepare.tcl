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

# Return the register that drives a net, through buffers and inverters
proc rse_register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  error "clock: no register found behind [$net getName]"
}

# Find the configuration clock divider and the bypass mux input that
# carries core_clk in shift mode. Both are moved to the root of the core
# tree once it is built, so that cfg_clk starts at about the same point in
# either mode and its tree ends near the core tree's insertion delay.
set block [ord::get_db_block]
set bypass [$block findInst u_clk/u_bypass]
set ::rse_divider [rse_register_behind [[$bypass findITerm B1] getNet]]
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

# Swap every clock gate to a stronger, faster cell, since the RTL's smallest
# gate is slow into the tree below it.
set gate_master [[ord::get_db] findMaster $::env(RSE_CLOCK_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock: $swapped clock gates swapped to $::env(RSE_CLOCK_GATE_CELL)"

# Estimate the placed wires before the tree is built, so that the delay
# chains that the tree builder sizes by OpenSTA's arrivals see wire loads
# and not pin loads alone
estimate_parasitics -placement
