# Scan flip-flops and outline, ahead of initialize_floorplan

# Scan flip-flops
# Every register becomes its scan twin here, because the outline is sized on
# the scan netlist and because scan_replace crashes on this platform once the
# power grid exists. The chains are stitched after the first placement.
scan_replace

# ABC buffers
remove_buffers

# Area of the netlist that placement starts from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Tie cells
# After this hook the floorplan step gives every tied pin a tie cell of its
# own, and those belong to the placement-start netlist too.
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $tie tie_master tie_port
  set master [[ord::get_db] findMaster $tie_master]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set loads [expr {max(1, [llength [[[$inst findITerm $tie_port] getNet] getITerms]] - 1)}]
    incr cell_count [expr {$loads - 1}]
    set cell_area [expr {$cell_area + ($loads - 1) * $area}]
  }
}

# Core at 54% utilization, 1.6 times wider than high
# The north SRAM row (two 596.48 um geometry macros and one 416.64 um r-t macro,
# 5 um apart) needs 1,620 um, so a narrower core is held at 1,620 x 1,012 um.
set target_utilization 0.54
set aspect_ratio 1.6
set minimum_width 1620.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {sqrt(($cell_area + $macro_area) / $target_utilization * $aspect_ratio)}]
set width_held [expr {$core_width < $minimum_width}]
if {$width_held} {
  set core_width $minimum_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Die
# The margins are whole sites across and whole rows up, so the rows and the
# cells' pins stay on the routing grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]

puts [format "Outline: %d cells %.0f um2, %d SRAMs %.0f um2" $cell_count $cell_area $macro_count $macro_area]
puts [format "Outline: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
if {$width_held} {
  puts [format "Outline: utilization misses the 54%% target at %.1f%%, since the core is held at %s" \
    [expr {100 * $utilization}] "the north SRAM row's width"]
}
