# Design loading for the measurement scripts

# Stop with a message and exit status 1, as openroad does on a Tcl error
proc measure_fail {message} {
  puts "$::measure_name: ERROR: $message"
  exit 1
}

proc measure_note {message} {
  puts "$::measure_name: $message"
}

proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print a figure and, when it misses its target, a pending row
proc measure_figure {figure item value limit sense cause} {
  set key $figure
  if {$item ne ""} {
    append key ":$item"
  }
  set text [format "%.${::measure_digits}f" $value]
  puts "FIGURE $key $text"
  if {$limit eq ""} {
    return
  }
  switch $sense {
    min {
      set missed [expr {$value < $limit}]
      set bound "under the minimum of [format %.6g $limit]"
    }
    max {
      set missed [expr {$value > $limit}]
      set bound "over the maximum of [format %.6g $limit]"
    }
    within {
      set missed [expr {$value < [lindex $limit 0] || $value > [lindex $limit 1]}]
      set bound "outside [format %.6g [lindex $limit 0]] to [format %.6g [lindex $limit 1]]"
    }
  }
  if {$missed} {
    puts "PENDING rse_own:$key  $text, $bound ($cause)"
    incr ::measure_misses
  }
}

set measure_misses 0
set measure_digits 1
suppress_message STA 1212

# Pick the platform, the corner and the SRAMs
if {![info exists ::env(FLOW_HOME)]} {
  measure_fail "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower [measure_env MEASURE_CORNER ss]]
set corner_tags {ss SS ff FF tt TT}
if {![dict exists $corner_tags $corner]} {
  measure_fail "MEASURE_CORNER is '$corner', not one of ss, ff or tt"
}
set corner_tag [dict get $corner_tags $corner]
set macros [measure_env MEASURE_MACROS "fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28"]

# Collect the Liberty views of the corner
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach name [list \
      AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}

# The SRAMs have a typical view only, which serves every corner.
foreach macro $macros {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file $lib_files {
  if {![file exists $file]} {
    measure_fail "Liberty view $file is missing"
  }
}

# Read a database, or a netlist over the kit's LEF
set db_file [measure_env MEASURE_DB]
set netlist_file [measure_env MEASURE_NETLIST]
if {$db_file ne "" && $netlist_file ne ""} {
  measure_fail "give MEASURE_DB or MEASURE_NETLIST, not both"
}
if {$db_file ne ""} {
  if {![file exists $db_file]} {
    measure_fail "database $db_file is missing"
  }
  measure_note "reading database $db_file"
  read_db $db_file
  foreach file $lib_files {
    read_liberty $file
  }
} elseif {$netlist_file ne ""} {
  if {![file exists $netlist_file]} {
    measure_fail "netlist $netlist_file is missing"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach file $lib_files {
    read_liberty $file
  }
  measure_note "reading netlist $netlist_file"
  read_verilog $netlist_file
  link_design [measure_env MEASURE_TOP rse_top]
} else {
  measure_fail "no design given: set MEASURE_DB or MEASURE_NETLIST"
}
set block [ord::get_db_block]
measure_note "design [$block getName], [llength [$block getInsts]] instances, corner $corner"

# Check that every logic cell has a timing view, so that none counts as nothing
set unviewed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set master_name [$master getName]
  if {![info exists master_view($master_name)]} {
    set master_view($master_name) [llength [get_lib_cells -quiet */$master_name]]
    if {!$master_view($master_name)} {
      lappend unviewed $master_name
    }
  }
}
if {[llength $unviewed]} {
  measure_fail "no Liberty view for [join $unviewed {, }]"
}

# Convert the libraries' time unit to picoseconds
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

# Read constraints and parasitics for the timing scripts, and propagate the
# clocks. With skip_exceptions the SDC's path exceptions and clock groups are
# not applied, so that arrivals across asynchronous crossings stay in the graph.
proc load_timing {{skip_exceptions 0}} {
  set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
  set sdc_files [measure_env MEASURE_SDC]
  if {$sdc_files eq ""} {
    measure_fail "no constraints given: set MEASURE_SDC"
  }
  if {$skip_exceptions} {
    foreach command $exceptions {
      rename $command measure_saved_$command
      proc $command {args} {}
    }
  }
  foreach file $sdc_files {
    if {![file exists $file]} {
      measure_fail "constraints $file are missing"
    }
    measure_note "reading constraints $file"
    read_sdc $file
  }
  if {$skip_exceptions} {
    foreach command $exceptions {
      rename $command {}
      rename measure_saved_$command $command
    }
  }
  if {![llength [all_clocks]]} {
    measure_fail "the constraints define no clock"
  }

  # Read the SPEF, or estimate from placement when none is given
  set spef_file [measure_env MEASURE_SPEF]
  if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
      measure_fail "parasitics $spef_file are missing"
    }
    measure_note "parasitics: extracted, from $spef_file"
    read_spef $spef_file
  } else {
    if {$::netlist_file ne ""} {
      measure_fail "a netlist has no placement to estimate parasitics from: set MEASURE_SPEF"
    }
    set rc_file [measure_env MEASURE_RC_TCL $::platform_dir/setRC.tcl]
    measure_note "parasitics: estimated from placement, wire RC from $rc_file"
    source $rc_file
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
}
