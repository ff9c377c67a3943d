# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps north to south

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Supplies of dont_touch cells
# global_connect skips dont_touch cells, and odb refuses to connect their pins
# (ODB-0369). Each one (the REVISION tie cells) is released for its supply
# pins and then held again.
set block [ord::get_db_block]
set supply_pins 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      $term connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      incr supply_pins
    }
  }
  $inst setDoNotTouch 1
}
puts "Supply pins of dont_touch cells connected: $supply_pins"

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps are the block's supply pins. The chip's TopMetal2 straps
# cross them, so no ring is drawn. The rails reach TopMetal1 by via stacks, and
# Metal5 over the band is left to the signals that run east to west.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 26.4 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north to south on Metal4, VDD!
# only over the periphery at the pin edge and VDDARRAY! only over the array.
# Metal5 straps every 10 um, alternating, reach both parts of each SRAM in
# either orientation and carry its current to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
