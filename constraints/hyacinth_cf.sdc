# Hyacinth-CF timing constraints

# Mode
# Sign-off sets HYACINTH_CF_MODE to func or shift. The implementation flow sets
# it to flow, which is func with scan_en and test_mode left free, so that repair
# also sees the shift and reset bypass paths.
set timing_mode $::env(HYACINTH_CF_MODE)
if {$timing_mode ni {func shift flow}} {
  error "HYACINTH_CF_MODE is $timing_mode, not one of func, shift or flow"
}

# Clocks
# axi_clk is divided from clk on the chip, so both start at time zero and are
# timed against each other as ordinary synchronous clocks.
if {$timing_mode eq "shift"} {
  set core_period 40.0
  set axi_period 40.0
} else {
  set core_period 7.27
  set axi_period 14.54
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$timing_mode eq "func"} {
  # Functional mode ties both test controls low, which removes scan and the reset bypass.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$timing_mode eq "shift"} {
  # Scan shift holds both test controls high for the whole pattern load.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port groups
set hit_inputs [get_ports {hit_valid hit_data[*]}]
set hit_outputs [get_ports hit_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set reset_inputs [get_ports {rst_n axi_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]
set core_chains {0 1 2 3 4 5 6}
set core_scan_inputs [get_ports [lmap chain $core_chains { format "scan_in\[%d\]" $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format "scan_out\[%d\]" $chain }]]
set axi_scan_inputs [get_ports {scan_in[7]}]
set axi_scan_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $hit_inputs $result_inputs $axi_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat [get_ports {clk axi_clk}] $reset_inputs $test_inputs \
  $core_scan_inputs $axi_scan_inputs]
set_load 0.010 [concat $hit_outputs $core_scan_outputs $axi_scan_outputs]
set_load 0.020 $result_outputs
set_load 0.015 $axi_outputs

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
if {$timing_mode eq "shift"} {
  set hit_budget 20.0
  set result_budget 20.0
  set axi_budget 20.0
  set static_budget 20.0
} else {
  set hit_budget 2.9
  set result_budget 3.6
  set axi_budget 6.5
  set static_budget 3.6
}

# Hit link
set_input_delay {*}$core_outside -max $hit_budget $hit_inputs
set_input_delay {*}$core_outside -min 0.1 $hit_inputs
set_output_delay {*}$core_outside -max $hit_budget $hit_outputs
set_output_delay {*}$core_outside -min 0.0 $hit_outputs

# Result link
set_input_delay {*}$core_outside -max $result_budget $result_inputs
set_input_delay {*}$core_outside -min 0.1 $result_inputs
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AXI4-Lite
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.1 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan chains
# Chains 0 to 6 hold core_clk registers and chain 7 the axi_clk registers.
set_input_delay {*}$core_outside -max $static_budget [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.1 [concat $test_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max $static_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $static_budget $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0.1 $axi_scan_inputs
set_output_delay {*}$axi_outside -max $static_budget $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_outputs

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and are sampled by the first
# stage of their reset shift registers, so only the wire to that stage is
# bounded and hold is not checked. In shift, test_mode routes them straight to
# the reset pins, and the tester holds them steady while it shifts.
set_max_delay $static_budget -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
