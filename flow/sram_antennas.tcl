# Antenna diodes at the SRAM pins
# The SRAM abstracts carry no antenna areas, so the router's antenna check
# cannot see a long wire on an SRAM input, or on a gate that an SRAM output
# drives. Each such pin gets a diode of its own before global routing.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site_width [[$diode_master getSite] getWidth]
set ::sram_diodes 0

proc place_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "sram_antenna_$::sram_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::sram_diodes
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$pin getBBox]
    if {[$pin isInputSignal]} {
      place_diode $block $diode_master $net [$box xMin] [$box yMin]
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        set sink_box [$sink getBBox]
        place_diode $block $diode_master $net [$sink_box xMin] [$sink_box yMin]
      }
    }
  }
}
puts "SRAM antenna diodes: $::sram_diodes"

global_connect
detailed_placement
check_placement -verbose
