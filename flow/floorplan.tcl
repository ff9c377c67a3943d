# Scan flip-flops and outline, ahead of initialize_floorplan

# Scan flip-flops
# Every register becomes its scan twin here, because the outline is sized on
# the scan netlist and because scan_replace crashes on this platform once the
# power grid exists. The chains are stitched after the first placement.
scan_replace

# ABC buffers
remove_buffers

# Revision tie cells
# The floorplan step's tie repair swaps every tie cell for new ones named after
# their loads. The REVISION register's bits keep the tie cells that the RTL
# names, so that a metal-only change can find and move them.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_registers/u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 32} {
  error "$revision_ties REVISION tie cells found, 32 expected"
}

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

# Core outline, fixed at RTL freeze
# 54% of the frozen netlist (99,334 cells with 1,449,239 um2, and the six
# SRAMs' 361,015 um2) at 1.6:1, rounded to whole sites and rows. The north
# SRAM row needs 1,620 um, which this width clears.
set core_width 2316.00
set core_height 1447.74
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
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
