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

# Hold in both modes
# Hold is repaired in the functional mode first, and then with the test
# controls free, which adds the shift paths. Each pass keeps the setup slack
# that its mode shows.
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
