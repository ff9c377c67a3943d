# Functional timing on the final extraction at the sign-off corners
# Run 015's final report, at nominal capacitance and 2 ohm vias, read
# -0.93 ns on the path where sign-off read -1.40 ns.
source [file join [file dirname [info script]] scaled_spef.tcl]
read_scaled_spef $::env(RESULTS_DIR)/6_final.spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(HYACINTH_CF_MODE) func
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]

puts "Final timing, functional mode, extracted"
foreach {corner side} {slow max fast min slow min} {
  set slacks [lmap path [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
    -group_path_count 1] { sta::time_sta_ui [$path slack] }]
  if {[llength $slacks] == 0} {
    error "No $side path at the $corner corner"
  }
  puts [format "final %s %s: %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [tcl::mathfunc::min {*}$slacks]]
}
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
puts "electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
  [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/6_final_setup_ends.rpt
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 3 > $::env(REPORTS_DIR)/6_final_setup.rpt
