# Core outline from utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_exclude $::env(RSE_SCAN_EXCLUDE)

# Remove dead logic and the synthesis buffers first, as the floorplan and
# global placement steps do anyway, so that the outline counts the cells
# that are placed.
eliminate_dead_logic
remove_buffers

# Sum cell and macro areas, counting each flop at its scan twin
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_heights [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive suffix]
      && ![regexp $scan_exclude [$inst getName]]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}

# Size the core, with taps estimated from the rows. The taps alternate
# between rows, so a row gets one every two tap distances, and each macro
# adds a row end to the rows it crosses.
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25.0
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set total [expr {$cell_area + $scan_area + $macro_area + $taps * $tap_area}]
  set core [expr {$total / ($::env(RSE_UTILIZATION) / 100.0)}]
  set width [expr {$site_width * round(sqrt($core * 3.0 / 4.0) / $site_width)}]
  set height [expr {$row_height * round($width * 4.0 / 3.0 / $row_height)}]
  set rows [expr {int($height / $row_height)}]
  set taps [expr {$rows * (2 + int($width / (2 * $tap_distance)))}]
  foreach macro_height $macro_heights {
    set taps [expr {$taps + int($macro_height / $row_height)}]
  }
}
set utilization [expr {100.0 * $total / ($width * $height)}]

puts [format "outline: cells %.0f um2, scan twins +%.0f um2, macros %.0f um2, about %d taps" \
  $cell_area $scan_area $macro_area $taps]
puts [format "outline: core %.3f x %.3f um (height:width %.3f) at %.2f%% utilization" \
  $width $height [expr {$height / $width}] $utilization]

# Hand the outline to the floorplan step
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
