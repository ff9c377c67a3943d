# Timing repair against the built clock tree

# Port budgets count from the tree's mean arrival, which at_mean_arrival only
# finds once the tree is marked built. SDC_FILE is no longer set at this stage,
# so the flow passes the path as HYACINTH_CF_SDC.
set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with the test controls held low, as sign-off times the
# functional mode, because with them free some 17,000 scan-enable and
# reset-bypass endpoints take the repair's effort at the functional period.
# Hold is repaired with them free, which covers both modes.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
