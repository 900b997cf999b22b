# Worst paths by clock and unit

set report [file join $::env(REPORTS_DIR) paths_by_unit.rpt]
set out [open $report w]
estimate_parasitics -placement

# Name the unit of a pin, the first level of its path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z0-9]+)/} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

# Collect the setup endpoints within 100 ps of failing, one path each
set table [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  if {[$path_end is_path_delay]} {
    set group "crossing bound"
  } elseif {[$path_end target_clk] ne "NULL"} {
    set group [get_full_name [$path_end target_clk]]
  } else {
    set group unclocked
  }
  set from [unit_of [get_property $path_end startpoint]]
  set to [unit_of [get_property $path_end endpoint]]
  set slack [sta::time_sta_ui [$path_end slack]]
  set key [list $group $from $to]
  if {![dict exists $table $key]} {
    dict set table $key [list $slack 0 0 [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  lassign [dict get $table $key] worst count failing start end
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
  }
  dict set table $key [list $worst $count $failing $start $end]
}

# Write one line a unit pair, worst first
puts $out "Setup endpoints within 100 ps of failing, by capture clock and unit pair (slow corner, placement parasitics)"
puts $out [format "%-16s %-9s %-9s %9s %7s %7s  %s" group from to worst_ps ends failing worst_path]
foreach key [lsort -command {apply {{a b} {
    upvar table table
    expr {[lindex [dict get $table $a] 0] < [lindex [dict get $table $b] 0] ? -1 : 1}
  }}} [dict keys $table]] {
  lassign $key group from to
  lassign [dict get $table $key] worst count failing start end
  puts $out [format "%-16s %-9s %-9s %9.1f %7d %7d  %s -> %s" $group $from $to $worst $count $failing $start $end]
}
puts $out ""
close $out

# Write the worst path of every clock in full
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
puts "paths: unit pairs written to $report"
