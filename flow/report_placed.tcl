# Placed timing at the slow corner, ideal clocks, placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The flow's constraints leave the test controls free. Holding them low gives
# the functional mode that sign-off times.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

puts "placed design: [sta::network_leaf_instance_count] instances"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
