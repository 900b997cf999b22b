# Utilization at the fixed outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_exclude $::env(RSE_SCAN_EXCLUDE)

# Remove dead logic and the synthesis buffers first, as the floorplan and
# global placement steps do anyway, so that the outline counts the cells
# that are placed.
eliminate_dead_logic
remove_buffers

# Return the output or input signal pin of an inverter
proc inverter_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return ""
}

# Fold inverter pairs. ABC puts a second inverter behind a first where it
# wants a stronger copy of a signal. Its loads go to the first one's input
# instead, and the placer's repair buffers that net where its load needs it.
set folded 0
foreach second [$block getInsts] {
  if {![string match INVx* [[$second getMaster] getName]]} continue
  set input [[inverter_pin $second INPUT] getNet]
  set output [[inverter_pin $second OUTPUT] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
  set first ""
  foreach iterm [$input getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set first [$iterm getInst]
    }
  }
  if {$first eq "" || ![string match INVx* [[$first getMaster] getName]]} continue
  set source [[inverter_pin $first INPUT] getNet]
  if {$source eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $second} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $second
  odb::dbNet_destroy $output
  incr folded
}
puts "outline: $folded inverters folded into their pairs"

# Remove the inverters that drive nothing now
eliminate_dead_logic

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

# Estimate the taps from the rows. The taps alternate between rows, so a
# row gets one every two tap distances, and each macro adds a row end to
# the rows it crosses.
set core_width $::env(RSE_CORE_WIDTH)
set core_height $::env(RSE_CORE_HEIGHT)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25.0
set rows [expr {int($core_height / $row_height)}]
set taps [expr {$rows * (2 + int($core_width / (2 * $tap_distance)))}]
foreach macro_height $macro_heights {
  set taps [expr {$taps + int($macro_height / $row_height)}]
}
set total [expr {$cell_area + $scan_area + $macro_area + $taps * $tap_area}]
set utilization [expr {100.0 * $total / ($core_width * $core_height)}]

puts [format "outline: cells %.0f um2, scan twins +%.0f um2, macros %.0f um2, about %d taps" \
  $cell_area $scan_area $macro_area $taps]
puts [format "outline: fixed core %.3f x %.3f um at %.2f%% utilization (%s%% at freeze)" \
  $core_width $core_height $utilization $::env(RSE_UTILIZATION)]
