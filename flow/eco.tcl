# Timing and electrical ECO on the routed database
# The routed design is repaired against the sign-off extraction of its own
# wires, then only the new and changed cells are legalized and only their nets
# are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

proc read_extraction {} {
  foreach corner {slow fast} {
    set spef $::env(ECO_[string toupper $corner]_SPEF)
    if {![file exists $spef]} {
      error "No parasitics for the $corner corner at $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_extraction

# Starting point
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
}

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

proc report_state {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "ECO $label: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "ECO $label: hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
}
report_state start

remove_fillers
global_route -start_incremental

# SRAM outputs near their limit
# An SRAM output may drive 64 fF, and the repair cannot buffer a macro's pin
# (RSZ-0075). Where the extracted load passes 80% of that, the gates on the net
# and their antenna diodes are moved to the pin, just outside the halo.
set sram_load_limit 64e-15
set slow_scene [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]
set moved [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set load [[sta::find_net [$net getName]] capacitance $slow_scene max]
    if {$load < 0.8 * $sram_load_limit} {
      continue
    }
    set box [$pin getBBox]
    if {[$box yMin] == [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - 24 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 20 * $dbu}]
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst ne $macro} {
        $inst setLocation [$box xMin] $y
        dict set moved [$inst getName] $inst
      }
    }
  }
}
puts "ECO: [dict size $moved] cells moved to SRAM outputs"

# Electrical repair
# The margins leave room for the wires that the router gives the new buffers.
repair_design -slew_margin 20 -cap_margin 10

# Setup in the functional mode
# Sizing and pin swaps come first, and buffering is left for what they cannot
# mend, since a new buffer's nets have no wires in this session (EST-0027).
# A pin swap also takes the extracted capacitance at the swapped pins off both
# nets, so run 013's third round saw +0.043 ns where its netlist on the
# extraction read again showed -0.114 ns (sign-off -0.122 ns). We read the
# extraction again after each sizing pass and keep the margin for the rerouted
# nets, which cost up to 0.054 ns more. read_spef then warns (STA-1651) for
# each swapped pin.
set setup_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  read_extraction
  puts "ECO sizing pass $pass: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns on the extraction"
  if {[sta::worst_slack_cmd max] >= [sta::time_ui_sta $setup_margin]} {
    break
  }
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# Hold in both modes
repair_timing -hold -hold_margin 0.03
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.03
report_state repaired

# Legalize only what changed
# Cells that the repair left alone are locked, so the detailed placer moves
# only new, resized and moved cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![dict exists $moved $name]} {
    if {[dict get $start_cells $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# Reroute changed nets
# A net is routed again when its pins changed (new, split or merged by a
# buffer, or a swapped pin) or when it reaches a new or resized cell, whose
# pins lie elsewhere.
set rerouted [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $rerouted] nets rerouted"
global_route -end_incremental

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]
detailed_route {*}$route_args

# Antennas on the new wires
# Each round reroutes the diodes' nets, which on run 011 pushed a few more
# nets over the limit (63, then 4, then 1). The margin protects nets that are
# near the limit in the same round.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets named as cells
# The clock tree's split buffers of run 013 share their names with nets, which
# a Verilog netlist cannot hold, so each such net gets a suffix.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
