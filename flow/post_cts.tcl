# Timing repair against the built clock tree

# Port budgets count from the tree's mean arrival, which at_mean_arrival only
# finds once the tree is marked built. SDC_FILE is no longer set at this stage,
# so the flow passes the path as HYACINTH_CF_SDC.
set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
