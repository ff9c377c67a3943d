# Fences for the register file and the two residual lanes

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
# (south) stay beside their pins, west of the register file. They get no fence,
# only the room they need at 60% density.
set west_cells {}
foreach unit {u_ingress u_loader u_axi_slave u_bridge u_registers} {
  lappend west_cells {*}[unit_cells $block $unit]
}
set register_file_left [expr {$core_left + max(40.0, [cell_area $west_cells] / 0.6 / $band_height)}]

# Register file
# Its read muxes and one-hot select buffers need more wiring than cells, so
# the fence is sized for 45% density of the synthesized cells over the band's
# height, which leaves room for the buffers that repair adds.
set register_file [unit_cells $block u_register_file]
set register_file_right [expr {$register_file_left + [cell_area $register_file] / 0.45 / $band_height}]
fence $block register_file $register_file_left $band_bottom $register_file_right $band_top $register_file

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
if {$lane_right > $core_right - 100.0} {
  error [format "The fences reach %.1f um, which leaves too little of the %.1f um core for the solver and egress" \
    $lane_right $core_right]
}
fence $block lane_0 $lane_left [expr {$band_middle + $channel / 2}] $lane_right $band_top $lane_0
fence $block lane_1 $lane_left $band_bottom $lane_right [expr {$band_middle - $channel / 2}] $lane_1
