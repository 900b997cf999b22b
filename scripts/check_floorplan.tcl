# Floorplan and scan check

# Read the flow's settings and the placed database
foreach name {RSE_DB RSE_FLOORPLAN_DB RSE_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_floorplan: FAIL $name is not given or not readable"
    exit 1
  }
}
set settings [dict create]
set config [open $::env(RSE_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {RSE_UTILIZATION RSE_CORE_WIDTH RSE_CORE_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X RSE_SCAN_EXCLUDE} {
  if {![dict exists $settings $key]} {
    puts "check_floorplan: FAIL $key is not set in $::env(RSE_CONFIG)"
    exit 1
  }
}
read_db $::env(RSE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline: 4:3 with the west edge long
set width [um [$core dx]]
set height [um [$core dy]]
puts [format "check_floorplan: core %.2f x %.2f um, height:width %.3f" $width $height [expr {$height / $width}]]
if {abs($height / $width - 4.0 / 3.0) > 0.01} {
  fail "core is not 4:3 with the west edge long"
}
foreach {name value} [list width $width height $height] {
  set frozen [dict get $settings RSE_CORE_[string toupper $name]]
  if {abs($value - $frozen) > 0.0005} {
    fail [format "core %s %.3f um differs from the frozen %s um" $name $value $frozen]
  }
}

# Utilization: cells, taps and macros over the core, in the floorplan and
# in the placed design. The outline stays fixed, so a netlist changed after
# the freeze shows its drift here and fails nothing.
proc utilization {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * [$core dy] / ($units * $units))}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RSE_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_pct [utilization $floorplan_block]
set target [dict get $settings RSE_UTILIZATION]
puts [format "check_floorplan: utilization %.2f%% in the floorplan (%s%% at freeze), %.2f%% placed" \
  $floorplan_pct $target [utilization $block]]
if {[$floorplan_block getCoreArea] ne "" && [[$floorplan_block getCoreArea] dx] != [$core dx]} {
  fail "the placed core differs from the floorplan's"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Macros: seven, fixed, and facing their units
set halo [dict get $settings MACRO_ROWS_HALO_X]
set by_name [dict create]
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is not fixed"
  }
  regexp {/([a-z_0-9]+)/[^/]+$} [$inst getName] -> short
  dict set by_name $short $inst
}
foreach short {bank0 bank1 bank2 bank3 ind_ram flow_ram desc_ram} {
  if {![dict exists $by_name $short]} {
    fail "macro $short is missing"
    dict set by_name $short ""
  }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [$box xMax]
  }
  return [$box xMin]
}
set expected {bank0 MY bank1 R0 bank2 MY bank3 R0 ind_ram R0 flow_ram MY desc_ram MY}
foreach {short orient} $expected {
  set inst [dict get $by_name $short]
  if {$inst ne "" && [$inst getOrient] ne $orient} {
    fail "$short is [$inst getOrient], $orient expected"
  }
}
if {$failures == 0} {
  set bank0 [dict get $by_name bank0]
  set bank1 [dict get $by_name bank1]
  set bank2 [dict get $by_name bank2]
  set bank3 [dict get $by_name bank3]
  foreach {first second} [list $bank0 $bank1 $bank2 $bank3] {
    set channel [um [expr {[pin_side $second] - [pin_side $first]}]]
    if {$channel < 14.0 || $channel > 14.1} {
      fail [format "pins of %s and %s face a %.2f um channel" [$first getName] [$second getName] $channel]
    }
  }
  if {[[$bank1 getBBox] xMax] != [[$bank2 getBBox] xMin]} {
    fail "backs of bank1 and bank2 are not abutted"
  }
  # Every RAM may stand less than 0.1 um off its edge, to put its pins on
  # the routing tracks
  foreach bank [list $bank0 $bank1 $bank2 $bank3] {
    set gap [um [expr {[[$bank getBBox] yMin] - [$core yMin]}]]
    if {$gap < 0 || $gap >= 0.1} {
      fail "[$bank getName] is not on the south edge"
    }
  }
  foreach short {ind_ram flow_ram} {
    set gap [um [expr {[$core yMax] - [[[dict get $by_name $short] getBBox] yMax]}]]
    if {$gap < 0 || $gap >= 0.1} {
      fail "$short is not on the north edge"
    }
  }
  # The unit's cells may not lie behind the macro, on the side away from
  # its pins. Reassembly's flow state includes the age bits of the link
  # loss count, which its flow pipeline reads beside the flow RAM.
  foreach {short unit} {ind_ram u_hash flow_ram {u_reasm u_link_loss} desc_ram {u_reasm u_link_loss}} {
    set inst [dict get $by_name $short]
    set sum 0.0
    set count 0
    foreach cell [$block getInsts] {
      if {[lsearch -exact $unit [lindex [split [$cell getName] /] 0]] >= 0 && [$cell getPlacementStatus] eq "PLACED"} {
        set sum [expr {$sum + [[$cell getBBox] xMin]}]
        incr count
      }
    }
    if {$count == 0} {
      fail "no placed cells of $unit"
      continue
    }
    set centre [expr {$sum / $count}]
    set box [$inst getBBox]
    set facing [expr {[pin_side $inst] == [$box xMin] ? $centre < [$box xMax] : $centre > [$box xMin]}]
    if {!$facing} {
      fail "the cells of $unit lie behind $short, away from its pins"
    }
  }
}

# Keep-outs: no row within the halo of a macro, and every macro flush with
# the core edge or another macro, or with 14 um or more beside it
foreach inst $macros {
  set box [$inst getBBox]
  set keep [expr {round($halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $keep && [$rbox xMax] > [$box xMin] - $keep
        && [$rbox yMin] < [$box yMax] + $keep && [$rbox yMax] > [$box yMin] - $keep} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  foreach side {west east south north} {
    switch $side {
      west  { set edge [$box xMin]; set limit [$core xMin] }
      east  { set edge [$box xMax]; set limit [$core xMax] }
      south { set edge [$box yMin]; set limit [$core yMin] }
      north { set edge [$box yMax]; set limit [$core yMax] }
    }
    set gap [expr {abs($limit - $edge)}]
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      switch $side {
        west  { set overlap [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMax] <= $edge}]; set distance [expr {$edge - [$obox xMax]}] }
        east  { set overlap [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMin] >= $edge}]; set distance [expr {[$obox xMin] - $edge}] }
        south { set overlap [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMax] <= $edge}]; set distance [expr {$edge - [$obox yMax]}] }
        north { set overlap [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] >= $edge}]; set distance [expr {[$obox yMin] - $edge}] }
      }
      if {$overlap} {
        set gap [expr {min($gap, $distance)}]
      }
    }
    # A gap of less than 0.1 um, left to put pins on the routing tracks,
    # holds nothing and counts as flush
    if {[um $gap] >= 0.1 && [um $gap] < 14.0} {
      fail [format "%s has only %.2f um beside its %s side" [$inst getName] [um $gap] $side]
    }
  }
}

# Macro supply: cuts from each SRAM's pins up to M8, per rail
# Every cut layer of the stack gets 0.5 mV of the 18.9 mV drop limit at
# the 4.2 mW that sign-off loads on each SRAM, with the kit's resistance
# of 11.8 ohm a cut on V4 and V5 and 8.2 ohm on V6 and V7.
set macro_amps [expr {4.2e-3 / 0.63}]
set minimum_cuts [dict create]
dict for {layer ohms} {V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  dict set minimum_cuts $layer [expr {int(ceil($macro_amps * $ohms / 0.5e-3))}]
}
puts [format "check_floorplan: every SRAM needs %d V4, %d V5, %d V6 and %d V7 cuts a rail" {*}[dict values $minimum_cuts]]

# Collect the cuts of every grid via by rail and cut layer
proc via_cuts {sbox} {
  if {[$sbox getBlockVia] ne "NULL"} {
    set via [$sbox getBlockVia]
  } else {
    set via [$sbox getTechVia]
  }
  set cut_layer ""
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_layer [[$box getTechLayer] getName]
      incr cuts
    }
  }
  return [list $cut_layer $cuts]
}
set grid_vias [dict create]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  dict set grid_vias $rail {}
  if {$net eq "NULL"} {
    fail "supply net $rail is missing"
    continue
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      lassign [via_cuts $sbox] cut_layer cuts
      if {![dict exists $minimum_cuts $cut_layer]} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      lappend found [list $cut_layer $x $y $cuts]
    }
  }
  dict set grid_vias $rail $found
}

# Count the cuts inside each SRAM's footprint
puts [format "check_floorplan: %-26s %-4s %6s %6s %6s %6s" macro rail {*}[dict keys $minimum_cuts]]
foreach short {bank0 bank1 bank2 bank3 flow_ram desc_ram ind_ram} {
  set inst [dict get $by_name $short]
  if {$inst eq ""} continue
  set box [$inst getBBox]
  foreach rail {VDD VSS} {
    set counts [dict create V4 0 V5 0 V6 0 V7 0]
    foreach via [dict get $grid_vias $rail] {
      lassign $via cut_layer x y cuts
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict incr counts $cut_layer $cuts
      }
    }
    puts [format "check_floorplan: %-26s %-4s %6d %6d %6d %6d" \
      "$short [[$inst getMaster] getName]" $rail {*}[dict values $counts]]
    dict for {cut_layer count} $counts {
      if {$count < [dict get $minimum_cuts $cut_layer]} {
        fail "$short has $count $cut_layer cuts on $rail, [dict get $minimum_cuts $cut_layer] needed"
      }
    }
  }
}

# Pins: each interface on its edge, in order
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set layer [[$box getTechLayer] getName]
  dict set ports [$bterm getName] [list $edge $x $y $layer]
}
set top_layer [string range [dict get $settings MAX_ROUTING_LAYER] 1 end]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {name place} $ports {
  lassign $place edge x y layer
  if {[string range $layer 1 end] > $top_layer} {
    fail "port $name is on $layer"
  }
  if {[regexp {^lane(\d)_(data|valid|clk)} $name -> lane]} {
    set want west
    set band_top [expr {[$core yMax] - $lane * [$core dy] / 4}]
    if {$y > $band_top || $y < $band_top - [$core dy] / 4} {
      fail "port $name lies outside the quarter of lane $lane"
    }
  } elseif {[string match m_axis_* $name]} {
    set want east
  } elseif {[regexp {^(s_axil_|cfg_clk_out)} $name]} {
    set want north
    if {$edge eq "north" && $x < $middle} {
      fail "port $name lies west of the core clock"
    }
  } elseif {[regexp {^(scan_|core_rst_n|cfg_rst_n|lane\d_rst_n)} $name]} {
    set want north
    if {$edge eq "north" && $x > $middle} {
      fail "port $name lies east of the core clock"
    }
  } elseif {$name eq "core_clk"} {
    set want north
    if {abs($x - $middle) > 2 * $dbu} {
      fail "core_clk is not at the centre of the north edge"
    }
  } else {
    set want "a named interface"
  }
  if {$edge ne $want} {
    fail "port $name is on the $edge edge, $want expected"
  }
}

# Bits of each bus run in order along their edge
dict for {name place} $ports {
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] || $bit == 0} continue
  set lower "$bus\[[expr {$bit - 1}]\]"
  if {![dict exists $ports $lower]} continue
  lassign $place edge x y
  lassign [dict get $ports $lower] lower_edge lower_x lower_y
  if {$edge ne $lower_edge} {
    fail "$name and $lower are on different edges"
  } elseif {($edge in {west east} && $y <= $lower_y) || ($edge eq "north" && $x >= $lower_x && ![string match scan_* $bus])
            || ($edge eq "north" && $x <= $lower_x && [string match scan_* $bus])} {
    fail "$name and $lower are out of order"
  }
}

# Routing layers: signals up to the top layer, M8 and M9 for supplies only
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M2 to M7 expected"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9} && !$supply} {
        fail "signal net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [string range [$layer getName] 1 end] > $top_layer} {
        fail "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# Scan: every flop outside the reset synchronizers is a scan flop on
# scan_en, and the chains match one for every 600 flops in each domain
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {[string match */u_bypass [$inst getName]]} {
      return cfg_clk
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return none
    }
    set iterm $next
  }
  return none
}
set scan_enable [$block findNet scan_en]
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![regexp [dict get $settings RSE_SCAN_EXCLUDE] [$inst getName]]} {
    fail "flop [$inst getName] is not a scan flop"
    continue
  }
  if {![string match SDFH* $master]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    fail "scan enable of [$inst getName] is not on scan_en"
  }
  dict incr domains [clock_root [$inst findITerm CLK]]
}
set chains 0
dict for {domain count} $domains {
  puts "check_floorplan: $count scan flops on $domain"
  if {$domain eq "none"} {
    fail "$count scan flops have no clock root"
  }
  incr chains [expr {int(ceil($count / 600.0))}]
}
set ports_in [llength [lsearch -all [dict keys $ports] scan_in*]]
puts "check_floorplan: $chains chains for one in every 600 flops of a domain, $ports_in scan inputs"
if {$chains != $ports_in} {
  fail "$ports_in scan chains in the RTL, $chains needed"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
