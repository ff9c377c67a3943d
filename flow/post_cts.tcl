# Clock tree finishing and timing repair against the built tree

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] cts.tcl]

# Constraints against the tree
# Port budgets count from the tree's mean arrival, which at_mean_arrival only
# finds once the tree is marked built. SDC_FILE is no longer set at this stage,
# so the flow passes the path as HYACINTH_CF_SDC.
set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM hold margin
# An SRAM's hold time at the fast corner grows by about 0.85 ps for each ps
# that the data edge at its pin gets faster (0.39 ns at 30 ps), so it follows
# every change of the few microns of wire at the pin. Routing and extraction
# took 56 ps off these paths on run 017, whose SRAM write data ended at
# +0.012 ns. The SRAM clock pins therefore carry 0.06 ns more hold
# uncertainty through every repair up to global routing, and the hook after
# global routing takes it off. A pin's own uncertainty replaces the clock's,
# so the setup figure is repeated.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
  }
}
if {[llength $sram_clock_pins] != 6} {
  error "[llength $sram_clock_pins] SRAM clock pins found, 6 expected"
}
set_clock_uncertainty -setup 0.22 $sram_clock_pins
set_clock_uncertainty -hold 0.11 $sram_clock_pins

# Slew, capacitance and fanout
# Long nets that placement buffered on estimated wires come out of the tree
# step over the slew limit, and routing lengthens them further.
repair_design_helper

# Setup in the functional mode
# The flow's constraints leave scan_en and test_mode free, which times the scan
# enable tree and the reset bypass at the functional period. Setup is repaired
# with both held low, as sign-off times the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
  set ::env(SETUP_MOVE_SEQUENCE) $::sizing_moves
  repair_timing_helper -setup
  unset ::env(SETUP_MOVE_SEQUENCE)
}

# Hold in both modes
# Hold is repaired in the functional mode first, and then with the test
# controls free, which adds the shift paths. Each pass keeps the setup slack
# that its mode shows.
repair_timing_helper -hold
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement

# Hold again on the legal placement
# Legalizing the hold buffers moved them up to 60 um on run 018 and took the
# worst hold from +0.080 to +0.042 ns, so the repair runs once more, and only
# its few new buffers move.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -hold
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Result in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]
