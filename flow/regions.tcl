# Unit regions from synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set right [expr {$left + $width}]
set top [expr {$bottom + $height}]
set density $::env(RSE_REGION_DENSITY)
set halo $::env(MACRO_ROWS_HALO_X)

# Sum cell area by unit, the first level of the path
set unit_area [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    continue
  }
  set name [$inst getName]
  if {![regexp {^(u_[a-z0-9]+)/} $name -> unit]} continue
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach unit {u_lane0 u_lane1 u_lane2 u_lane3 u_bond0 u_bond1 u_merge u_parse u_hash u_rss u_reasm u_banks u_out u_cfg u_stats} {
  if {![dict exists $unit_area $unit]} {
    error "regions: no cells found under $unit"
  }
}
proc area_of {units} {
  upvar unit_area unit_area
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + [dict get $unit_area $unit]}]
  }
  return $sum
}

# Free row area of a box, macros and their halos taken out
proc free_area {x0 y0 x1 y1} {
  upvar macro_boxes macro_boxes
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set dy [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * $dy}]
    }
  }
  return $free
}

# Move one edge of a box until its free area holds the cells at the
# region density, by bisection
proc grow {area x0 y0 x1 y1 edge} {
  upvar macro_boxes macro_boxes density density
  set need [expr {$area / $density}]
  switch $edge {
    east  { set low $x0; set high 1e4 }
    west  { set low -1e4; set high $x1 }
    north { set low $y0; set high 1e4 }
    south { set low -1e4; set high $y1 }
  }
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    switch $edge {
      east  { set box [list $x0 $y0 $middle $y1] }
      west  { set box [list $middle $y0 $x1 $y1] }
      north { set box [list $x0 $y0 $x1 $middle] }
      south { set box [list $x0 $middle $x1 $y1] }
    }
    set enough [expr {[free_area {*}$box] >= $need}]
    if {$edge in {east north}} {
      if {$enough} { set high $middle } else { set low $middle }
    } else {
      if {$enough} { set low $middle } else { set high $middle }
    }
  }
  return $box
}

# Lane fences: a quarter of the height each, lane 0 at the top
set lane_width 0.0
foreach lane {0 1 2 3} {
  set box [grow [area_of u_lane$lane] $left 0 $left [expr {$height / 4.0}] east]
  set lane_width [expr {max($lane_width, [lindex $box 2] - $left)}]
}
set lane_width [expr {0.054 * ceil($lane_width / 0.054)}]
set lane_right [expr {$left + $lane_width}]

# Bonding beside the lanes, port 0 above port 1, merge at mid-height
set half [expr {$bottom + $height / 2.0}]
set bond_right $lane_right
foreach {unit y0 y1} [list u_bond0 $half $top u_bond1 $bottom $half] {
  set box [grow [area_of $unit] $lane_right $y0 $lane_right $y1 east]
  set bond_right [expr {max($bond_right, [lindex $box 2])}]
}
set merge_box [grow [area_of u_merge] $lane_right $half $bond_right $half north]
set merge_height [expr {[lindex $merge_box 3] - $half}]
set merge_box [list $lane_right [expr {$half - $merge_height / 2.0}] $bond_right [expr {$half + $merge_height / 2.0}]]

# Configuration and counters along the north edge
set config_box [grow [area_of {u_cfg u_stats}] $bond_right $top $right $top south]
set config_bottom [lindex $config_box 1]

# Banks and their channels on the south edge
set bank_left $right
set bank_top $bottom
foreach box $macro_boxes {
  lassign $box mx0 my0 mx1 my1
  if {$my0 < $bottom + 1.0} {
    set bank_left [expr {min($bank_left, $mx0 + $halo)}]
    set bank_top [expr {max($bank_top, $my1 - $halo)}]
  }
}
set banks_box [grow [area_of u_banks] $bank_left $bottom $right $bottom north]
if {[lindex $banks_box 3] < $bank_top} {
  set banks_box [list $bank_left $bottom $right $bank_top]
}

# Output strip on the east edge above the banks
set out_box [grow [area_of u_out] $right $bank_top $right $config_bottom west]

# Reassembly west of the output, parse and hash west of the RAM line
set boundary [expr {$left + 0.68 * $width}]
set reasm_box [grow [area_of u_reasm] $boundary $bank_top $boundary $config_bottom east]
set parse_box [grow [area_of {u_parse u_hash u_rss}] $bond_right $config_bottom $boundary $config_bottom south]

# Record the fences
set fences {}
foreach lane {0 1 2 3} {
  set y1 [expr {$top - $lane * $height / 4.0}]
  set y0 [expr {$y1 - $height / 4.0}]
  set region [odb::dbRegion_create $block fence_lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($lane_right * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane/*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  set used [expr {[area_of u_lane$lane] / ($lane_width * $height / 4.0)}]
  puts [format "regions: fence lane%d %.2f %.2f %.2f %.2f, %d cells at %.0f%% density" \
    $lane $left $y0 $lane_right $y1 $members [expr {100 * $used}]]
}

# Root fence at the core_clk pin: the branch gates with their enable and
# hold registers, the root synchronizers, the core and cfg reset
# synchronizers and the divider. The cells of rse_top itself are the hold
# registers, the taken registers and the enable terms.
proc root_member {inst} {
  set name [$inst getName]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[string first / $name] < 0} {
    return 1
  }
  return [regexp {^(u_branch_[a-z0-9]+|u_clk|u_wake_sync|u_error_sync|u_rst/[^/]*(u_core_sync|u_cfg_sync|u_core_side_sync))/} $name]
}

set root_cells {}
set root_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![root_member $inst]} continue
  lappend root_cells $inst
  set master [$inst getMaster]
  set root_area [expr {$root_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {![llength $root_cells]} {
  error "regions: no cells found for the root fence"
}

# The fence is sized at half the region density, because hold buffers of
# the enable paths join it, and it ends on site and row edges, since the
# legalizer cannot use a row that the fence cuts.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set root_half [expr {sqrt(2.0 * $root_area / $density)}]
set x0 [expr {$left + 0.054 * floor(($clock_x - $root_half - $left) / 0.054)}]
set x1 [expr {$left + 0.054 * ceil(($clock_x + $root_half - $left) / 0.054)}]
set y0 [lindex [grow [expr {2.0 * $root_area}] $x0 $top $x1 $top south] 1]
set y0 [expr {$bottom + 0.27 * floor(($y0 - $bottom) / 0.27)}]
set y1 $top
set root_region [odb::dbRegion_create $block fence_root]
$root_region setRegionType EXCLUSIVE
odb::dbBox_create $root_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set root_group [odb::dbGroup_create $root_region root]
foreach inst $root_cells {
  $root_group addInst $inst
}
puts [format "regions: fence root %.2f %.2f %.2f %.2f, %d cells at %.0f%% density" $x0 $y0 $x1 $y1 \
  [llength $root_cells] [expr {100 * $root_area / [free_area $x0 $y0 $x1 $y1]}]]

# Record the guides for the placement seed
set guides [dict create \
  u_bond0 [list $lane_right $half $bond_right $top] \
  u_bond1 [list $lane_right $bottom $bond_right $half] \
  u_merge $merge_box \
  u_parse $parse_box u_hash $parse_box u_rss $parse_box \
  u_cfg $config_box u_stats $config_box \
  u_banks $banks_box u_out $out_box u_reasm $reasm_box]
dict for {unit box} $guides {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, $left)}]
  set y0 [expr {max($y0, $bottom)}]
  set x1 [expr {min($x1, $right)}]
  set y1 [expr {min($y1, $top)}]
  odb::dbStringProperty_create $block guide_$unit [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  puts [format "regions: guide %-8s %.2f %.2f %.2f %.2f, %.0f um2 of cells at %.0f%% density" $unit $x0 $y0 $x1 $y1 \
    [area_of $unit] [expr {100 * [area_of $unit] / max(1.0, [free_area $x0 $y0 $x1 $y1])}]]
}
