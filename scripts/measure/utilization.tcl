# Utilization and outline

set measure_name utilization
if {[info exists ::env(MEASURE_NETLIST)] && $::env(MEASURE_NETLIST) ne ""} {
  puts "$measure_name: ERROR: a netlist has no outline: set MEASURE_DB to a floorplan or later database"
  exit 1
}
source [file join [file dirname [info script]] load_design.tcl]

set target [measure_env MEASURE_UTIL_TARGET 52]
set tolerance [measure_env MEASURE_UTIL_TOLERANCE 1]
set aspect_target [measure_env MEASURE_ASPECT_TARGET 1.3333]
set aspect_tolerance [measure_env MEASURE_ASPECT_TOLERANCE 0.05]

# Read the outline
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  measure_fail "the database has no core area, so it is not floorplanned"
}

# Add up cells, taps and macros, leaving out fill and decap
foreach kind {cells taps macros} {
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $cell_area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set area(taps) [expr {$area(taps) + $cell_area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set area(cells) [expr {$area(cells) + $cell_area}]
  }
}
foreach kind {cells taps macros} {
  measure_note [format "%-6s %10.1f um2" $kind $area($kind)]
}
if {$area(cells) == 0.0} {
  measure_fail "the database holds no standard cell"
}
set core_area [expr {$core_width * $core_height}]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
measure_note [format "core   %10.1f um2" $core_area]

# Compare with the target at the outline
set utilization [expr {100.0 * $used / $core_area}]
measure_figure utilization_pct "" $utilization \
    [list [expr {$target - $tolerance}] [expr {$target + $tolerance}]] within \
    [format "%.0f um2 of cells, taps and macros in a core of %.0f um2" $used $core_area]

# Report the outline, with the west edge long and height over width near 4:3
measure_figure die_width_um "" [expr {double([$die dx]) / $dbu}] "" "" ""
measure_figure die_height_um "" [expr {double([$die dy]) / $dbu}] "" "" ""
measure_figure core_width_um "" $core_width "" "" ""
measure_figure core_height_um "" $core_height "" "" ""
set measure_digits 3
measure_figure aspect_ratio "" [expr {$core_height / $core_width}] \
    [list [expr {$aspect_target * (1 - $aspect_tolerance)}] [expr {$aspect_target * (1 + $aspect_tolerance)}]] within \
    [format "core %.1f um wide and %.1f um high" $core_width $core_height]
exit [expr {$measure_misses ? 3 : 0}]
