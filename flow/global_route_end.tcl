# After global routing and its repair

unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 3
