# Hand-off views of a routed design, one kind of view a session

set view $::env(HANDOFF_VIEW)
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Abstract
# Only the layout is needed, so no views are loaded.
if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/hyacinth_cf.lef
  exit
}

# Corner
# A timing view is written with its own corner alone. With both loaded, the
# fast view would take the slow clock-to-output and hide hold misses at the top.
# The constraints of each mode are written as read at the slow corner.
switch $view {
  slow - func - shift {
    set corner slow
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner fast
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "HANDOFF_VIEW is $view, not one of slow, fast, func, shift or abstract"
  }
}
set spef [expr {$corner eq "slow" ? $::env(HANDOFF_SLOW_SPEF) : $::env(HANDOFF_FAST_SPEF)}]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $results/6_final.odb

# Constraints of a mode
# They are read as sign-off reads them, after the parasitics and with the tree
# built, so that the port delays carry the same reference pins.
if {$view in {func shift}} {
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(HYACINTH_CF_MODE) $view
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/hyacinth_cf_$view.sdc
  exit
}

# Constraints for the timing view
# write_timing_model counts a port's driving cell into every arc (0.27 ns on
# clk at the slow corner in run 013), and OpenSTA has no command that removes
# one, since set_drive and set_input_transition leave it in place. We therefore
# ignore set_driving_cell while the SDC is read. The top times its own drivers.
proc set_driving_cell {args} {}
set ::env(HYACINTH_CF_MODE) func
read_sdc $::env(HANDOFF_SDC)

# Drivers that the extraction misses are timed without wire load.
read_spef $spef
report_parasitic_annotation
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
write_timing_model -library_name hyacinth_cf_$corner $out/hyacinth_cf_$corner.lib
