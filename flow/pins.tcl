# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Place names in order along an edge span, each on a routing track.
# West and east run from the top down, north from west to east.
proc place_edge {names edge from to} {
  upvar die_width die_width die_height die_height
  if {$edge eq "north"} {
    set layer M5
    set offset 0.012
  } else {
    set layer M4
    set offset 0.012
  }
  set pitch 0.048
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing to place on the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 4 * $pitch} {
    error "pins: [llength $names] pins do not fit the $edge span $from to $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge ne "north"} {
      set along [expr {$die_height - $along}]
    }
    set along [format %.3f [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0.05 $along] -pin_size {0.1 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.05}] $along] \
          -pin_size {0.1 0.024} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.05}]] \
          -pin_size {0.024 0.1} -force_to_die_boundary
      }
    }
    incr index
  }
}

# Expand a bus into bit names, most significant first
proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# West: lanes 0 to 3 from the top, the clock amid its data
set quarter [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list lane${lane}_valid {*}[bits lane${lane}_data 131 66] lane${lane}_clk {*}[bits lane${lane}_data 65 0]]
  set top [expr {$die_height - $core_bottom - $core_height + $lane * $quarter + 1.0}]
  place_edge $names west $top [expr {$top + $quarter - 2.0}]
}

# East: AXI4-Stream above the bank cluster
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set names [list m_axis_tvalid m_axis_tready m_axis_tlast {*}[bits m_axis_tdest 5 0] {*}[bits m_axis_tid 7 0] \
  {*}[bits m_axis_tuser 15 0] {*}[bits m_axis_tkeep 15 0] {*}[bits m_axis_tdata 127 0]]
set top [expr {$die_height - $core_bottom - $core_height + 4.0}]
place_edge $names east $top [expr {$die_height - $core_bottom - $bank_height - 4.0}]

# North, west half: resets and scan
set names [list lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n core_rst_n cfg_rst_n scan_mode scan_en]
set chains [llength [get_ports scan_in*]]
lappend names {*}[lreverse [bits scan_in [expr {$chains - 1}] 0]] {*}[lreverse [bits scan_out [expr {$chains - 1}] 0]]
set middle [expr {$core_left + $core_width / 2.0}]
place_edge $names north [expr {$core_left + 2.0}] [expr {$middle - 2.0}]

# North centre: core clock root
place_edge core_clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# North, east half: forwarded clock and AXI4-Lite
set names [list cfg_clk_out \
  {*}[bits s_axil_awaddr 11 0] s_axil_awvalid s_axil_awready \
  {*}[bits s_axil_wdata 31 0] {*}[bits s_axil_wstrb 3 0] s_axil_wvalid s_axil_wready \
  {*}[bits s_axil_bresp 1 0] s_axil_bvalid s_axil_bready \
  {*}[bits s_axil_araddr 11 0] s_axil_arvalid s_axil_arready \
  {*}[bits s_axil_rdata 31 0] {*}[bits s_axil_rresp 1 0] s_axil_rvalid s_axil_rready]
place_edge $names north [expr {$middle + 2.0}] [expr {$core_left + $core_width - 2.0}]

# Every port must have been placed by name above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
puts "pins: [llength [$block getBTerms]] ports placed"
