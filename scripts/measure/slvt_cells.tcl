# Share of SLVT standard cells

set measure_name slvt_cells
source [file join [file dirname [info script]] load_design.tcl]

set target [measure_env MEASURE_SLVT_MAX 32]

# Count logic cells, leaving out macros, fill, decap and taps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  incr cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    measure_fail "cell [$inst getName] of $name is not an ASAP7 standard cell"
  }
  dict incr flavors $flavor
  if {$flavor eq "SL"} {
    incr slvt
  }
}
if {!$cells} {
  measure_fail "the design has no standard cell"
}

# Report the flavors and the share of SLVT
foreach flavor [lsort [dict keys $flavors]] {
  measure_note [format "%-4s %7d cells" $flavor [dict get $flavors $flavor]]
}
set share [expr {100.0 * $slvt / $cells}]
measure_note "$slvt of $cells standard cells are SLVT"
measure_figure slvt_cells_pct "" $share $target max "$slvt SLVT cells of $cells"
exit [expr {$measure_misses ? 3 : 0}]
