# After global routing and its repair

unset_case_analysis [get_ports {scan_en test_mode}]
source [file join [file dirname [info script]] buffer_chains.tcl]
report_rebuffer_chains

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
