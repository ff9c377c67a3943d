# Flat port timing of the block's netlist, for comparison with its Liberty model

set mode $::env(ACCEPT_MODE)
set corner $::env(ACCEPT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$mode ni {func shift}} {
  error "ACCEPT_MODE is $mode, not func or shift"
}
set model [expr {$mode eq "func" ? $corner : "shift_$corner"}]
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "ACCEPT_CORNER is $corner, not slow or fast"
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $::env(ACCEPT_NETLIST)
link_design hyacinth_cf

# Port conditions of the model
# The hand-off writes each model from the constraints of its mode without
# driving cells, derates or uncertainty, and with the clocks propagated from
# zero source latency. The same conditions apply here.
proc set_driving_cell {args} {}
set ::env(HYACINTH_CF_MODE) $mode
read_sdc $::env(ACCEPT_SDC)
read_spef $::env(ACCEPT_SPEF)
sta::with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially unannotated} $annotation -> partial
puts "FIGURE liberty_${model}_unannotated_drivers $unannotated"
puts "FIGURE liberty_${model}_partially_annotated_drivers $partial"
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set out [open $::env(ACCEPT_FLAT) w]

# Inputs
# With a zero input delay, setup is the data arrival at the register less the
# capture clock's latency plus the register's setup time, and hold the
# reverse, as the model defines them.
# The resets keep the constraints' own path delay, which has no input delay.
# That delay ignores clock latency, so it does not rank a reset's ends by their
# setup, and in shift mode a reset reaches every register of both clocks:
# each reset is timed to all of its ends.
set axi_inputs [get_ports {s_axi_* scan_in[7]} -filter "direction == input"]
set core_inputs [get_ports {hit_* res_* scan_in[*] scan_en test_mode} -filter "direction == input"]
set core_inputs [lsearch -all -inline -not -exact $core_inputs [get_ports {scan_in[7]}]]
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock axi_clk $axi_inputs
foreach port [concat $core_inputs $axi_inputs $reset_inputs] {
  set name [get_full_name $port]
  set ends [expr {$name in {rst_n axi_rst_n} ? 1000000 : 100}]
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count $ends \
          -endpoint_path_count 1] {
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        # The reset path delay also ends at gates, which the model leaves out.
        if {[$end is_path_delay] && $latency == 0 && $margin == 0} {
          continue
        }
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        if {$side eq "max"} {
          set value [expr {$arrival - $latency + $margin}]
          set check setup
        } else {
          set value [expr {$latency + $margin - $arrival}]
          set check hold
        }
        puts $out [format "%s %s %s %s %.5f" $check $name $transition $clock [expr {$value * 1e9}]]
      }
    }
  }
}

# Outputs
# Each output is timed at the load that the constraints give it, and the
# model's table is read at the same load. A set_load after the first timing
# was not always applied to an annotated net, so the load is never changed.
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 100 \
          -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        puts $out [format "output %s %s %s %s %.5f %.5f" $name $transition $clock $side $load \
          [expr {[$end data_arrival_time] * 1e9}]]
      }
    }
  }
}

# Clock trees
# The model gives the earliest and the latest arrival of each clock at the
# registers and macros that it reaches.
foreach clock {core_clk axi_clk} port {clk axi_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach property {arrival_min_rise arrival_max_rise} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        lappend arrivals $value
      }
    }
  }
  puts $out [format "tree %s min %.5f" $port [tcl::mathfunc::min {*}$arrivals]]
  puts $out [format "tree %s max %.5f" $port [tcl::mathfunc::max {*}$arrivals]]
}
close $out
