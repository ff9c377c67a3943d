# Pin sides, on the central band between the SRAM rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo 20.0

# Band
# The band runs between the SRAM rows' halos. No pin stands beside an SRAM,
# where its wire would have to pass over the macro.
set band_bottom [expr {[$die yMin] / double($dbu)}]
set band_top [expr {[$die yMax] / double($dbu)}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $center_y} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "Pins: band from %.2f to %.2f um" $band_bottom $band_top]

# Core clock
# The clock enters at the band's center line, where its trunk starts. Pins
# stand on Metal3 tracks, 0.42 um apart.
set track 0.42
set clock_y [expr {round(($band_middle - 1.0) / $track) * $track}]
place_pin -pin_name clk -layer Metal3 -location [list 0.0 $clock_y] -pin_size {0.72 0.2} -force_to_die_boundary

# Hit link
# The northern half of the band on the west edge.
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_middle $band_top] \
  -pin_names {hit_valid hit_ready hit_data[*]}

# Control, test and clocks
# AXI4-Lite, scan, resets and the AXI clock share the southern half of the west
# edge. They stop 2 um short of the clock pin, because the pin placer put two
# AXI pins on the half tracks beside it, which broke the Metal3 spacing in
# run 011.
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_bottom [expr {$clock_y - 2.0}]] \
  -pin_names {axi_clk rst_n axi_rst_n scan_en test_mode scan_in[*] scan_out[*] s_axi_*}

# Result link
# The 98 result pins stand in bus order on the east edge, seven tracks apart
# and centered on the band.
set result_pins {res_valid res_ready}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend result_pins "res_data\[$bit\]"
}
set slot [expr {round($band_middle / $track) - 7 * ([llength $result_pins] - 1) / 2}]
set east [expr {[$die xMax] / double($dbu)}]
foreach name $result_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $east [expr {$slot * $track}]] -pin_size {0.72 0.2} \
    -force_to_die_boundary
  incr slot 7
}
