# Fence membership of new cells

# Repair buffers join no group, so the legalizer would push those that
# landed inside a lane fence out of it. Add them to the fence they sit in.
set block [ord::get_db_block]
set added 0
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER NONE UNPLACED}} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr added
    }
  }
}
puts "fences: $added new cells joined the fence they sit in"
