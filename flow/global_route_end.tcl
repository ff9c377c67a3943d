# After global routing and its repair

unset_case_analysis [get_ports {scan_en test_mode}]
source [file join [file dirname [info script]] buffer_chains.tcl]
report_rebuffer_chains

# Clock spacing rule
# The tree's upper nets were marked at the clock stage (flow/cts.tcl, "Clock
# wire spacing") and get the rule now, after global routing, so that the
# detailed router holds it.
set spacing_rule [[ord::get_db_block] findNonDefaultRule clock_spacing]
if {$spacing_rule eq "NULL"} {
  error "the clock_spacing rule is missing"
}
set ruled_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net clock_spacing] ne "NULL"} {
    $net setNonDefaultRule $spacing_rule
    incr ruled_nets
  }
}
if {$ruled_nets == 0} {
  error "no net is marked for the clock_spacing rule"
}
puts "Clock spacing: $ruled_nets nets carry double spacing on Metal3 to Metal5"

# SRAM hold margin off
# The repairs are done, so the SRAM clock pins go back to the clocks'
# uncertainty, and the constraints written from here on hold none of their own.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
  }
}
unset_clock_uncertainty -setup $sram_clock_pins
unset_clock_uncertainty -hold $sram_clock_pins
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 3
