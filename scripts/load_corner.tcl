# Loads one corner's views, the database, the functional constraints and the parasitics
# Each corner gets a session of its own: with both loaded, OpenSTA can mix
# their clock latencies, and sign-off times them one at a time too.

set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
    error "CHECK_CORNER is $corner, not slow or fast"
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(CHECK_DATABASE)
set ::env(HYACINTH_CF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set spef [expr {$corner eq "slow" ? $::env(SLOW_SPEF) : $::env(FAST_SPEF)}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "No parasitics at $spef"
  }
  read_spef $spef
  set parasitics "from $spef"

  # Drivers that the SPEF misses are timed without wire load.
  sta::with_output_to_variable report { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "No count of unannotated drivers in the annotation report"
  }
  puts "FIGURE parasitics_${corner}_unannotated_drivers $unannotated"
  append parasitics " ($unannotated drivers not annotated)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
