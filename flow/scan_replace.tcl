# Scan flop replacement

# Work on the floorplan database in a session of its own. A session that
# holds the constraints would lose every exception on a replaced flop.
read_db $::env(RSE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_exclude $::env(RSE_SCAN_EXCLUDE)
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Replace each plain flop by its scan twin under the same name, SE on
# scan_en and SI left for stitching. The twin has more pins, so odb can't
# swap the master in place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive suffix]} continue
  if {[regexp $scan_exclude [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH$drive$suffix]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Count what is left outside the chains
set other 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    incr other
  }
}
puts "scan: $swapped flops replaced by SDFH, $other flops and latches stay out of the chains, $kept of them in synchronizers"
puts "scan: [llength [$block getInsts]] cells in the design"
write_db $::env(RSE_DB)
