# Timing repair against the built clock tree

# Port budgets count from the tree's mean arrival, which at_mean_arrival only
# finds once the tree is marked built. SDC_FILE is no longer set at this stage,
# so the flow passes the path as HYACINTH_CF_SDC.
set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup in the functional mode
# With scan_en and test_mode free, the repair spent its effort on the scan
# enable tree and the reset bypass timed at the functional period (run 007),
# so setup is repaired with both held low, as sign-off times that mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 60
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold with the test controls free, which covers the shift paths as well
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
