# Setup repair at placement
# The stock flow repairs setup only after the clock tree. Repairing here, with
# placement parasitics and ideal clocks, lets detailed placement legalize the
# resized cells and gives the placed timing that the RTL is judged by.
#
# The flow's constraints leave scan_en and test_mode free, which times the
# scan enable tree and the reset bypass at the functional period. Setup is
# repaired with both held low, as sign-off times the functional mode, and the
# hold on them is lifted again afterwards.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 60
unset_case_analysis [get_ports {scan_en test_mode}]
