# Timing and electrical ECO on the routed database, one pass
# The routed design is judged against the sign-off extraction of its own
# wires. A design that meets every limit with its margin goes through
# untouched. Otherwise it is repaired, only the new and changed cells are
# legalized, and only their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set ::clock_tree_built 1
read_sdc $::env(HYACINTH_CF_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set pass $::env(ECO_PASS)
set block [ord::get_db_block]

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

proc cell_state {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
      lappend inputs [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list [[$inst getMaster] getName] $inputs]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Cells whose master or input nets differ from the start
proc changed_cells {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne $state} {
      dict set changed $name $state
    }
  }
  return $changed
}

# Nets whose pins differ from the start, or whose cells were moved
proc changed_nets {} {
  set changed [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict for {name inst} $::moved {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

# The extraction again, with estimated wires on the changed nets
# read_spef warns (STA-1651) for each pin that a repair moved to another net,
# and leaves such a net partly annotated, so those nets are estimated after it.
# The repairs cannot run on estimated parasitics here: over an extraction they
# stop with EST-0104, and without incremental global routing a pin swap
# crashes in the router's callback. The estimates therefore come only after
# the last repair, and the repairs themselves still see no wire on a net that
# they create.
proc time_extraction {} {
  if {[catch {estimate_parasitics -placement} message]} {
    puts "ECO: no estimated wires ($message), the changed nets are timed as read"
    read_extraction
    return 0
  }
  read_extraction
  set changed [changed_nets]
  dict for {name net} $changed {
    set timed [sta::find_net $name]
    if {$timed ne "NULL"} {
      est::estimate_parasitic_net $timed
    }
  }
  return [dict size $changed]
}

proc worst_setup {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Figures of the pass, one line each for setup, hold and the electrical limits
# Setup is judged in the functional mode, hold and the limits in both.
proc report_state {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  lassign [worst_setup] slack total
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts "ECO pass $::pass $label: setup WNS [format %.3f $slack] ns, TNS [format %.3f $total] ns"
  puts "ECO pass $::pass $label: hold WNS [format %.3f $hold] ns"
  puts "ECO pass $::pass $label: $slews slew, $caps capacitance, $fanouts fanout violations"
  return [list $slack $hold [expr {$slews + $caps + $fanouts}]]
}

# Margins
# The stage passes the slacks at which a design on sign-off's own extraction
# is left alone. The electrical limits are met at the limit there, since the
# wires are final. The repair aims further out, because rerouted nets and new
# buffers cost up to 0.054 ns once routed on run 013.
set met_setup $::env(ECO_MET_SETUP)
set met_hold $::env(ECO_MET_HOLD)
set setup_margin 0.05
set hold_margin 0.03

# Clock edges at registers
# Sign-off holds the clock edge at every register to 150 ps at the typical
# corner, which the slow corner reads as about 0.24 ns (0.62 of it on run
# 022's extraction). Edges over 0.22 ns at the slow corner are repaired below.
set clock_edge_limit 0.22
proc slow_clock_edges {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::clock_edge_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

set moved [dict create]
lassign [report_state start] start_setup start_hold start_violations
set start_edges [llength [slow_clock_edges]]
puts "ECO pass $pass start: $start_edges register clock pins over $clock_edge_limit ns at the slow corner"
if {$::env(ECO_SIGNOFF_MET)} {
  puts "ECO pass $pass: sign-off's slack and electrical checks pass on this extraction"
}
if {$start_edges == 0 && ($::env(ECO_SIGNOFF_MET) ||
    ($start_setup >= $met_setup && $start_hold >= $met_hold && $start_violations == 0))} {
  puts "ECO pass $pass: met at start, design left unchanged"
  exit
}
if {!$::env(ECO_REPAIR)} {
  puts "ECO pass $pass: no repair in this pass"
  exit
}

remove_fillers
global_route -start_incremental

# SRAM outputs near their limit
# An SRAM output may drive 64 fF, and the repair cannot buffer a macro's pin
# (RSZ-0075). Where the extracted load passes 80% of that, the gates on the net
# and their antenna diodes are moved to the pin, just outside the halo.
set sram_load_limit 64e-15
set slow_scene [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]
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
if {[dict size $moved] > 0} {
  read_extraction
}

# A register whose clock edge is too slow behind a delay cell that also
# clocks other registers gets a delay cell of its own, fed from the same net
# and placed beside it. Its arrival stays close to its group's, and the other
# registers keep the old cell with less wire. Run 023's flow put two
# registers about 300 um apart behind one sg13g2_dlygate4sd3_1 (49 fF, edges
# of 0.326 ns at the slow corner).
set edge_cells 0
foreach pin [slow_clock_edges] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set group_cell ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set group_cell [$term getInst]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$group_cell eq "" || ![string match sg13g2_dlygate* [[$group_cell getMaster] getName]]} {
    continue
  }
  incr edge_cells

  # A delay cell left with this register alone is moved beside it, so the
  # long wire hangs on the stronger buffer ahead of it. In run 023's first
  # ECO the copy took one register of a pair and left the other 160 um from
  # the old cell (38 fF, 0.168 ns at the typical corner).
  if {$loads < 2} {
    set box [[$iterm getInst] getBBox]
    $group_cell setLocation [$box xMin] [$box yMin]
    dict set moved [$group_cell getName] $group_cell
    continue
  }
  set name "clock_edge_cell${pass}_$edge_cells"
  set cell [odb::dbInst_create $block [$group_cell getMaster] $name]
  set cell_net [odb::dbNet_create $block "${name}_net"]
  $cell_net setSigType CLOCK
  [$cell findITerm A] connect [[$group_cell findITerm A] getNet]
  [$cell findITerm X] connect $cell_net
  $iterm disconnect
  $iterm connect $cell_net
  set box [[$iterm getInst] getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  dict set moved $name $cell
}
puts "ECO: $edge_cells registers given a clock delay cell of their own"
if {$edge_cells > 0} {
  read_extraction
}

# Electrical repair
# The margins leave room for the wires that the router gives the new buffers.
# OpenSTA counts antenna diodes as loads and sign-off does not, so a net that
# passes the kit's fanout limit of 8 only by its diodes is held from the
# repair. Left free, the repair split such nets with sg13g2_buf_1 cells that
# drove 0.24 pF of wire they could not see, 1.2 ns a stage once routed.
set fanout_limit 8
set diode_held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set diodes 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    lappend diode_held [sta::find_net [$net getName]]
  }
}
puts "ECO: [llength $diode_held] nets over the fanout limit only by their antenna diodes held from repair_design"
if {[llength $diode_held] > 0} {
  set_dont_touch $diode_held
}
repair_design -slew_margin 20 -cap_margin 10
if {[llength $diode_held] > 0} {
  unset_dont_touch $diode_held
}
read_extraction

# Setup in the functional mode
# Sizing and pin swaps come first, each pass judged on the extraction read
# again, and the best pass is kept. Buffering is left for what they cannot
# mend, since a new buffer's nets have no wire until the repairs end. The passes of run 015's first round read
# -0.113, +0.011 and -0.054 ns, and the last one had been kept.
proc restore_cells {cells} {
  set tech_db [ord::get_db]
  foreach name [dict keys [changed_cells]] {
    if {![dict exists $cells $name] && [dict exists $::start_cells $name]} {
      dict set cells $name [dict get $::start_cells $name]
    }
  }
  dict for {name state} $cells {
    set inst [$::block findInst $name]
    lassign $state master inputs
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$tech_db findMaster $master]
    }
    set wanted [dict create {*}$inputs]
    set terms {}
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {![dict exists $wanted $pin]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $wanted $pin]} {
        $term disconnect
        lappend terms $term [dict get $wanted $pin]
      }
    }
    foreach {term net} $terms {
      $term connect [$::block findNet $net]
    }
  }
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# Weak drivers on long wires
# Some gates come in one size only (sg13g2_nand3_1, sg13g2_xnor2_1), and the
# buffering move cannot build its trees on the extraction (RSZ-0075 for every
# driver it tried in run 023's first pass). A gate on a failing path that
# drives more than 30 fF therefore gets an sg13g2_buf_8 beside it, which then
# drives the net. The worst path of run 023's routed design had an
# sg13g2_nand3_1 on 108 fF, 1.2 ns of its delay. With a limit of 50 fF the
# first pass left an sg13g2_a221oi_1 on 46 fF (0.93 ns) as the worst stage.
set weak_driver_limit 30e-15
proc weak_drivers {} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_driver $pin]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
        continue
      }
      if {[sta::Net_capacitance [get_nets -of_objects $pin] $::slow_scene max] > $::weak_driver_limit} {
        dict set found [$net getName] $iterm
      }
    }
  }
  return $found
}

set weak [weak_drivers]
dict for {name iterm} $weak {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name weak_driver -net_name weak_driver_net
}
if {[dict size $weak] > 0} {
  read_extraction
}
puts "ECO: [dict size $weak] weak drivers buffered, setup [format %.3f [lindex [worst_setup] 0]] ns on the extraction"

set best_setup [lindex [worst_setup] 0]
set best_cells [changed_cells]
set best_pass 0
set last_pass 0
for {set sizing 1} {$sizing <= 3} {incr sizing} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  read_extraction
  set slack [lindex [worst_setup] 0]
  puts "ECO sizing pass $sizing: setup [format %.3f $slack] ns on the extraction"
  set last_pass $sizing
  if {$slack > $best_setup} {
    set best_setup $slack
    set best_cells [changed_cells]
    set best_pass $sizing
  }
  if {$slack >= $setup_margin} {
    break
  }
}
if {$best_pass != $last_pass} {
  restore_cells $best_cells
  read_extraction
  puts "ECO: sizing pass $best_pass kept, setup [format %.3f [lindex [worst_setup] 0]] ns on the extraction"
}
# The global routes of nets that the sizing passes rewired are stale, and
# buffering builds its trees from them (RSZ-0074 on run 015's second round),
# so they are routed again first. A failed buffering pass leaves the sizing.
if {$best_setup < 0} {
  global_route -end_incremental
  global_route -start_incremental
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
    puts "ECO: buffering stopped ($message)"
  }
}

# Hold in both modes
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
puts "ECO: [time_extraction] changed nets timed with estimated wires"
report_state repaired

# Legalize only what changed
# Cells that the repair left alone are locked, so the detailed placer moves
# only new, resized and moved cells.
set changed [changed_cells]
dict for {name inst} $moved {
  dict set changed $name 1
}
set rerouted [changed_nets]
if {[dict size $changed] == 0 && [dict size $rerouted] == 0} {
  puts "ECO pass $pass: the repair changed nothing, design left unchanged"
  exit
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [dict size $changed] new, resized or moved cells"

# Reroute changed nets
# A net is routed again when its pins changed (new, split or merged by a
# buffer, or a swapped pin) or when it reaches a new, resized or moved cell,
# whose pins lie elsewhere.
dict for {name state} $changed {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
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

# Timing on the new wires
# The routed result is extracted with the platform's rules and read at the
# sign-off corners' scaling, as the final report reads it. The next pass
# reads sign-off's own extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_end.spef
source [file join [file dirname [info script]] scaled_spef.tcl]
read_scaled_spef $::env(RESULTS_DIR)/5_eco_end.spef
report_state end
