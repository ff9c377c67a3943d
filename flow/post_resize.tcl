# Setup repair at placement
# The stock flow repairs setup only after the clock tree. Repairing here, with
# placement parasitics and ideal clocks, lets detailed placement legalize the
# resized cells and gives the placed timing that the RTL is judged by.
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 20
