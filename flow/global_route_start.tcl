# Ahead of global routing

source [file join [file dirname [info script]] sram_antennas.tcl]

# Setup repair at global routing sizes only: a buffer chain built here could
# not be removed without routing its nets again, and the tree stage has
# repaired setup to its margin.
source [file join [file dirname [info script]] buffer_chains.tcl]
set ::env(SETUP_MOVE_SEQUENCE) $::sizing_moves

# Repair in the functional mode
# The flow's constraints leave scan_en and test_mode free, which times the
# reset bypass at the functional period. The repair after global routing
# works with both held low, as sign-off times the functional mode, and the
# hook after it lifts them again. Shift-mode hold was repaired after the tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]
