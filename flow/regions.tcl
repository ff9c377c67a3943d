# Fences for the units along the band, west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set halo 20.0
set channel 15.0

proc unit_cells {block unit} {
  set found {}
  set length [string length $unit]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string equal -length $length $name $unit] && [string index $name $length] in {. /}
      && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "No cell belongs to $unit"
  }
  return $found
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc fence {block name left bottom right top insts} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set left [expr {[$core xMin] + round(($left * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set right [expr {[$core xMin] + round(($right * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(($bottom * $dbu - [$core yMin]) / $row_height) * $row_height}]
  set top [expr {[$core yMin] + round(($top * $dbu - [$core yMin]) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set width [expr {($right - $left) / double($dbu)}]
  set height [expr {($top - $bottom) / double($dbu)}]
  puts [format "Fence %s: %.2f x %.2f um at (%.2f, %.2f), %d cells at %.0f%% density" $name $width $height \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [llength $insts] \
    [expr {100 * [cell_area $insts] / $width / $height}]]
}

# Logic that drives a set of register inputs, back to the registers that launch it
proc fanin_cone {terms} {
  set found [dict create]
  while {[llength $terms]} {
    set term [lindex $terms end]
    set terms [lrange $terms 0 end-1]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $found [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      dict set found [$inst getName] $inst
      if {[$master isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend terms $input
        }
      }
    }
  }
  return [dict values $found]
}

# Band between the SRAM rows' halos
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $center_y} {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    }
  }
}

# Fences keep a 40 um strip free along each SRAM row, where the SRAM wrappers'
# registers sit beside their macros' pins.
set sram_strip 40.0
set band_bottom [expr {$band_bottom + $sram_strip}]
set band_top [expr {$band_top - $sram_strip}]
set band_height [expr {$band_top - $band_bottom}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# West strip
# Hit ingress and loader (north) and the AXI4-Lite slave, bridge and registers
# (south) stay beside their pins, west of the register file, at 60% density.
# In run 015 they had no fence, and the ingress slice drifted 1.9 mm east
# towards the sequencer.
set ingress_cells {}
foreach unit {u_ingress u_loader} {
  lappend ingress_cells {*}[unit_cells $block $unit]
}
set control_cells {}
foreach unit {u_axi_slave u_bridge u_registers u_axi_reset} {
  lappend control_cells {*}[unit_cells $block $unit]
}
set west_area [expr {[cell_area $ingress_cells] + [cell_area $control_cells]}]
set register_file_left [expr {$core_left + max(40.0, $west_area / 0.6 / $band_height)}]
set ingress_bottom [expr {$band_bottom + $band_height * [cell_area $control_cells] / $west_area}]
fence $block ingress $core_left $ingress_bottom [expr {$register_file_left - $channel / 2}] $band_top $ingress_cells
fence $block control $core_left $band_bottom [expr {$register_file_left - $channel / 2}] $ingress_bottom $control_cells

# Register file, rejection unit and issue logic
# The read selects are decoded from the sequencer's issue state and the
# rejection unit's kept count, and in run 015 that path crossed the die twice
# (rejection unit west, sequencer east, selects west again) for -0.54 ns. So
# the rejection unit, which reads its own port of the register file, and the
# logic that drives the select registers share the register file's fence. The
# register file's read muxes need more wiring than cells, so its share is
# sized for 45% density, and the rest for 60%.
set register_file [unit_cells $block u_register_file]
set select_inputs {}
foreach inst $register_file {
  if {[string match {*select_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend select_inputs [$inst findITerm D]
  }
}
set beside [dict create]
foreach inst [concat [unit_cells $block u_rejection] [fanin_cone $select_inputs]] {
  if {[$inst getGroup] eq "NULL" && ![string match u_register_file/* [$inst getName]]} {
    dict set beside [$inst getName] $inst
  }
}
set beside [dict values $beside]
puts "Register file fence: [llength $select_inputs] select registers, [llength $beside] rejection and issue cells beside them"
set register_file_right [expr {$register_file_left + ([cell_area $register_file] / 0.45 + [cell_area $beside] / 0.6) / $band_height}]
fence $block register_file $register_file_left $band_bottom $register_file_right $band_top [concat $register_file $beside]

# Lanes
# Lane 0 takes the band's northern half and lane 1 the southern half, both
# against the register file's east face, so the operand registers sit next to
# the read muxes. The 15 um channels between fences stay open to other cells.
set lane_0 [unit_cells $block u_lane_0]
set lane_1 [unit_cells $block u_lane_1]
set lane_height [expr {($band_height - $channel) / 2}]
set lane_left [expr {$register_file_right + $channel}]
# At 65% of the synthesized cells the lanes overfilled once repair had added
# its buffers, and detailed placement failed (DPL-0017), so they get 55%.
set lane_right [expr {$lane_left + max([cell_area $lane_0], [cell_area $lane_1]) / 0.55 / $lane_height}]
fence $block lane_0 $lane_left [expr {$band_middle + $channel / 2}] $lane_right $band_top $lane_0
fence $block lane_1 $lane_left $band_bottom $lane_right [expr {$band_middle - $channel / 2}] $lane_1

# Accumulator
# It takes both lanes' products every cycle, so it stands against the lanes'
# east faces over the band's height.
set accumulator [unit_cells $block u_accumulator]
set accumulator_left [expr {$lane_right + $channel}]
set accumulator_right [expr {$accumulator_left + [cell_area $accumulator] / 0.55 / $band_height}]
fence $block accumulator $accumulator_left $band_bottom $accumulator_right $band_top $accumulator

# Solver
# East of the SRAM rows the core's whole height is free, so the solver takes a
# full-height fence there and stays in one piece (run 015 split it in two
# around the sequencer). A 60 um strip along the east edge is left for the
# result egress, and the sequencer's remaining cells fill the gap between the
# accumulator and the solver.
set solver [unit_cells $block u_solver]
set east_strip 60.0
set solver_bottom [expr {[$core yMin] / double($dbu) + $halo}]
set solver_top [expr {[$core yMax] / double($dbu) - $halo}]
set solver_right [expr {$core_right - $east_strip}]
set solver_left [expr {$solver_right - [cell_area $solver] / 0.55 / ($solver_top - $solver_bottom)}]
set macro_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_right [expr {max($macro_right, [[$inst getBBox] xMax] / double($dbu) + $halo)}]
  }
}
if {$solver_left < max($accumulator_right + 100.0, $macro_right)} {
  error [format "The solver's fence would start at %.1f um, within 100 um of the accumulator (%.1f um) or beside an SRAM (%.1f um)" \
    $solver_left $accumulator_right $macro_right]
}
fence $block solver $solver_left $solver_bottom $solver_right $solver_top $solver

# Result egress
# The output slice stands in the strip along the east edge, beside the result
# pins. Unfenced in run 015, a tenth of its registers sat 1.8 mm west, near
# their data, and drove the result pins across the die.
set egress [unit_cells $block u_egress]
fence $block egress [expr {$solver_right + $channel / 2}] $band_bottom $core_right $band_top $egress
