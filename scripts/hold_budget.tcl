# Worst hold paths of one corner, split into launch clock, data, capture clock and hold time

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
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

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "Corner $corner, parasitics $parasitics"
puts [format "%-8s %-8s %-8s %-8s %-8s %-7s %-7s %s" slack launch arrival capture hold "diodes" "clock" endpoint]
set paths [find_timing_paths -path_delay min -group_path_count $count -sort_by_slack]
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set endpoint [$path pin]
  if {[catch {get_full_name $endpoint} name]} {
    puts "  a path end that OpenSTA names no pin for ($name)"
    continue
  }
  set slack [expr {[$path slack] * 1e9}]
  set launch [expr {[$path source_clk_latency] * 1e9}]
  set data [expr {[$path data_arrival_time] * 1e9 - $launch}]
  set capture [expr {[$path target_clk_delay] * 1e9}]
  set hold [expr {[$path margin] * 1e9}]
  set nets [get_nets -quiet -of_objects $endpoint]
  set data_net [expr {[llength $nets] ? [get_full_name $nets] : ""}]
  # Clock-pin diodes, where the database finds the endpoint's cell by its name
  set clock_diodes 0
  set cells [get_cells -quiet -of_objects $endpoint]
  if {[llength $cells]} {
    set inst [sta::sta_to_db_inst $cells]
    foreach pin {A_CLK CLK} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set clock_diodes [diodes [[$term getNet] getName]]
      }
    }
  }
  puts [format "%+8.3f %8.3f %8.3f %8.3f %8.3f %7d %7d %s" $slack $launch $data $capture $hold [diodes $data_net] \
    $clock_diodes $name]
}
