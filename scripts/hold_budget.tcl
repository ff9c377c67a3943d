# Worst hold paths of one corner, split into launch clock, data, capture clock and hold time

source [file join [file dirname [info script]] load_corner.tcl]

set count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 20}]
set block [ord::get_db_block]

# Antenna diodes on a net
proc diodes {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set found 0
  foreach term [$net getITerms] {
    if {[string match *antenna* [[[$term getInst] getMaster] getName]]} {
      incr found
    }
  }
  return $found
}

# Reported figure after a label, or an error
proc figure {report pattern} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+$pattern" $report -> delay time]} {
    error "No line '$pattern' in the path report"
  }
  return $delay
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "Corner $corner, parasitics $parasitics"
puts [format "%-8s %-8s %-8s %-8s %-8s %-7s %-7s %s" slack launch data capture hold "diodes" "clock" endpoint]
set paths [find_timing_paths -path_delay min -group_path_count $count -sort_by_slack]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  sta::with_output_to_variable report {
    report_checks -path_delay min -to $endpoint -format full
  }
  set slack [get_property $path slack]
  set launch [figure $report {clock network delay \((?:propagated|ideal)\)}]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $report -> arrival]} {
    error "No data arrival time in the path report"
  }
  set hold [figure $report {library hold time}]

  # The capture clock's line is the second of its kind.
  set lines [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \((?:propagated|ideal)\)} $report]
  set capture [lindex $lines 4]
  set data [expr {$arrival - $launch}]
  set data_net [get_full_name [get_nets -of_objects $endpoint]]
  set instance [get_full_name [get_cells -of_objects $endpoint]]
  set clock_pins [get_pins -quiet $instance/A_CLK $instance/CLK]
  set clock_diodes [expr {[llength $clock_pins] ? [diodes [get_full_name [get_nets -of_objects [lindex $clock_pins 0]]]] : 0}]
  puts [format "%+8.3f %8.3f %8.3f %8.3f %8.3f %7d %7d %s" $slack $launch $data $capture $hold [diodes $data_net] \
    $clock_diodes $name]
}
