# Worst path of each register-file port, at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Setup at slow, hold at both
set checks [expr {$corner eq "slow" ? {max min} : {min}}]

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
    if {$slack < $required} {
      incr failures
    }
  }
}

puts "regfile_ports [expr {$failures == 0 ? "PASS" : "FAIL"}]"
