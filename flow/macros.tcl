# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set channel [expr {round(14.04 * $dbu)}]

# Find each macro by its path and master, and insist on exactly one
proc find_macro {block pattern master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: %-28s %-4s at %.3f %.3f" [$inst getName] $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Return the nearest y below (or above) y that puts the macro's M4 pins on
# the M4 tracks. Detailed routing found no path to some pins of the flow and
# descriptor RAMs while they sat 6 nm off the tracks (DRT-0255), and broke
# the connection to a bank pin that sat half a track off (DRT-0206).
proc on_track {block master y {direction down}} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$direction eq "up"} {
          return [expr {$y + ($origin - $y - $pin_y) % $step}]
        }
        return [expr {$y - ($y + $pin_y - $origin) % $step}]
      }
    }
  }
  error "macros: $master has no signal pin on M4"
}

# Banks along the south edge, flush east, in two facing pairs.
# Bank 0 and bank 2 are mirrored so that each pair's pins face its channel,
# and banks 1 and 2 stand back to back.
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro $block "u_banks/bank$index/*" fakeram_256x128]
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_y [on_track $block $bank_master $core_bottom up]
set x [expr {$core_right - 4 * $bank_width - 2 * $channel}]
place [lindex $banks 0] $x $bank_y MY
set x [expr {$x + $bank_width + $channel}]
place [lindex $banks 1] $x $bank_y R0
set x [expr {$x + $bank_width}]
place [lindex $banks 2] $x $bank_y MY
set x [expr {$x + $bank_width + $channel}]
place [lindex $banks 3] $x $bank_y R0

# Indirection and flow RAMs back to back at the north edge, on the line
# between the hash and reassembly regions, each facing its own unit
set boundary [expr {$core_left + round(0.68 * ($core_right - $core_left) / 54.0) * 54}]
set ind_ram [find_macro $block "u_rss/ind_ram/*" fakeram7_256x32]
set flow_ram [find_macro $block "u_reasm/flow_ram/*" fakeram_256x64]
set desc_ram [find_macro $block "u_reasm/desc_ram/*" fakeram7_64x28]
set ind_master [$ind_ram getMaster]
set flow_master [$flow_ram getMaster]
set desc_master [$desc_ram getMaster]
set y [on_track $block $ind_master [expr {$core_top - [$ind_master getHeight]}]]
place $ind_ram [expr {$boundary - [$ind_master getWidth]}] $y R0
set flow_y [on_track $block $flow_master [expr {$core_top - [$flow_master getHeight]}]]
place $flow_ram $boundary $flow_y MY

# Descriptor RAM under the flow RAM, pins on the same line
# Leave two M4 tracks (96 nm) under the flow RAM. Abutted, the flow RAM's
# lowest pin touches the descriptor RAM's edge, where M4 needs 72 nm from
# wide metal. The gap stays under the 0.1 um that the floorplan check
# counts as flush.
set x [expr {$boundary + [$flow_master getWidth] - [$desc_master getWidth]}]
set desc_top [expr {$flow_y - round(0.096 * $dbu)}]
place $desc_ram $x [on_track $block $desc_master [expr {$desc_top - [$desc_master getHeight]}]] MY
