# Worst path of each register-file port, at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Setup and hold at both corners
set checks {max min}

# Registers by name
# Names follow the RTL's hierarchy. A module that synthesis keeps is joined
# with a slash, one that it flattens or a generate scope with a dot.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc registers_matching {pattern} {
  set found {}
  dict for {name cell} $::registers {
    if {[regexp "^$pattern\$" $name]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "No register matches $pattern"
  }
  return $found
}

# Paths end on data and gate enable pins only. The scan inputs are left out,
# since their checks stay in place under func's case analysis.
proc data_pins {cells} {
  return [get_pins -of_objects $cells -filter "lib_pin_name == D"]
}

proc gate_pins {pattern} {
  set found [get_pins -of_objects [get_cells -quiet -regexp $pattern] -filter "lib_pin_name == GATE"]
  if {[llength $found] == 0} {
    error "No clock gate matches $pattern"
  }
  return $found
}

set entry {u_register_file[/.]g_entry\[\d+\][/.]}
set hit_storage [data_pins [registers_matching "${entry}hit_fields_q.*"]]
set result_storage [data_pins [registers_matching "${entry}result_fields_q.*"]]
set hit_gates [gate_pins "${entry}u_hit_gate\[/.\].*"]
set result_gates [gate_pins "${entry}u_result_gate\[/.\].*"]

# Ports
# A read port runs from its own select flops through the AND-OR mux to the
# reader's operand register. A write port runs from the writer's flops into
# the storage flops and into the clock gates of the entries it writes.
set selects {u_register_file[/.]g_port\[PORT\][/.]g_group\[\d+\][/.]select_q.*}
set lanes {u_lane_LANE[/.].*}
set readers [list "lane 0" [string map {LANE 0} $lanes] "lane 1" [string map {LANE 1} $lanes] \
  rejection {u_rejection[/.].*} readout {u_registers[/.].*}]
set ports {}
set port 0
foreach {name reader} $readers {
  lappend ports "read $name" [registers_matching [string map [list PORT $port] $selects]] \
    [data_pins [registers_matching $reader]]
  incr port
}
lappend ports "write loader" [registers_matching {u_loader[/.].*}] \
  [concat $hit_storage $result_storage $hit_gates $result_gates]
foreach lane {0 1} {
  lappend ports "write lane $lane" [registers_matching [string map [list LANE $lane] $lanes]] \
    [concat $result_storage $result_gates]
}

# Worst stages of a path
# A stage is one cell with the wire it drives, from the arrival at its input
# to the arrival at the next cell's input. The launching flop's stage starts
# at its clock pin.
set shown_stages 3

# A path's points start at the launching flop's output, so its clock to
# output delay is read from that line of the path's full report.
proc launch_delay {end start} {
  sta::set_report_path_format full
  sta::set_report_path_digits 6
  sta::with_output_to_variable report [list sta::report_path_end $end]
  set name [get_full_name $start]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+ [\^v] (\S+) \(} $line -> delay pin] && $pin eq $name} {
      return $delay
    }
  }
  error "No line for $name in the report of its path"
}

proc path_stages {end} {
  set points [get_property $end points]
  set start [lindex $points 0]
  set from [expr {[get_property $start arrival] - [launch_delay $end [get_property $start pin]]}]
  set driver {}
  set stages {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set driver [list [$point edge] [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
    } else {
      lappend stages [list [expr {$arrival - $from}] $arrival {*}$driver]
      set from $arrival
    }
  }
  return $stages
}

proc print_stages {end} {
  set stages [path_stages $end]
  set worst [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$::shown_stages - 1}]]
  set index 0
  foreach stage $stages {
    incr index
    if {$stage in $worst} {
      lassign $stage delay arrival edge pin cell
      puts [format "  stage %2d/%-2d  delay %6.3f  arrival %6.3f  %s %s %s" \
        $index [llength $stages] $delay $arrival $edge $pin $cell]
    }
  }
}

# Worst path of each port
set required [expr {double($::env(REQUIRED_SLACK))}]
set failures 0
puts "Corner $corner, parasitics $parasitics, required slack $required ns"
puts [format "%-16s %-5s %9s  %s" port check "slack ns" "worst path"]
foreach {name from to} $ports {
  foreach check $checks {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "%-16s %-5s %9s  %s" $name $label "-" "no constrained path"]
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set path [$end path]
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [[$path start_path] pin]]
    puts [format "%-16s %-5s %9.3f  %s -> %s" $name $label $slack $startpoint $endpoint]
    puts "FIGURE regfile_[string map {" " _} $name]_${corner}_${label}_slack_ns [format %.3f $slack]"
    print_stages $end
    if {$slack < $required} {
      incr failures
    }
  }
}

puts "regfile_ports [expr {$failures == 0 ? "PASS" : "FAIL"}]"
