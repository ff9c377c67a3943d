# Damaged copy of the placed database, which the floorplan check must fail

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_geometry_0\[./\]*" [$inst getName]]} {
    set sram $inst
  }
}
set box [$sram getBBox]

# Orientation: geometry 0 mirrored, so that its pins face the chip's edge
set left [$box xMin]
set bottom [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $left - [[$sram getBBox] xMin]}] [expr {$y + $bottom - [[$sram getBBox] yMin]}]
$sram setPlacementStatus FIRM
set box [$sram getBBox]

# Halo: a row put back under geometry 0, inside its keep-out
set row [lindex [$block getRows] 0]
set site [$row getSite]
set sites [expr {[$box getDX] / [$site getWidth]}]
odb::dbRow_create $block planted_row $site [$box xMin] [expr {[$box yMin] - 2 * [$site getHeight]}] R0 HORIZONTAL \
  $sites [$site getWidth]

# Pin side: a hit pin moved to the east edge
set die [$block getDieArea]
place_pin -pin_name {hit_data[0]} -layer Metal3 -pin_size {0.6 0.4} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]]

write_db $::env(RESULTS_DIR)/3_3_place_gp_damaged.odb
