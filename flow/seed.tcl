# Placement seed from fences and guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the guide boxes that the floorplan recorded
set guides [dict create]
foreach unit {u_bond0 u_bond1 u_merge u_parse u_hash u_rss u_cfg u_stats u_banks u_out u_reasm} {
  set property [odb::dbStringProperty_find $block guide_$unit]
  if {$property eq "NULL"} {
    error "seed: the floorplan has no guide for $unit"
  }
  dict set guides $unit [$property getValue]
}

# Start each movable cell near the centre of its fence or guide, and the
# rest at the core centre. Global placement then skips its own initial
# placement, so the units start apart and spread from there.
expr {srand(7)}
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } elseif {[regexp {^(u_[a-z0-9]+)/} $name -> unit] && [dict exists $guides $unit]} {
    lassign [dict get $guides $unit] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  }
  set x [expr {round($x + (rand() - 0.5) * 2.0 * $dbu)}]
  set y [expr {round($y + (rand() - 0.5) * 2.0 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr seeded
}
puts "seed: $seeded cells placed at their unit's start point"
