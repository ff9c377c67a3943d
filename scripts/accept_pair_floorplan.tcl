# Floorplan of two fitters stacked north to south, the router west and the merger east

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster hyacinth_cf]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Sizes in um
# The strips hold the router's and the merger's registers. The gap between
# the blocks is the spacing that the integration notes give.
set strip 240.0
set gap $::env(ACCEPT_PAIR_GAP)
set margin 22.68
set row 3.78
set die_width [expr {2 * $strip + $width}]
set die_height [expr {2 * $margin + ceil((2 * $height + $gap) / $row + 1) * $row}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [file dirname [info script]]/../flow/make_tracks.tcl

# Blocks
# Both keep orientation R0, so that hits enter from the router's side and
# results leave toward the merger. The block's pins lie on its own track grid
# (0.48 um across, 0.42 um up), so each origin must sit on the top's grid.
set x [expr {round($strip / 0.48) * 0.48}]
set y [expr {ceil($margin / 0.42) * 0.42}]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "hyacinth_cf" ? [$inst getName] : [continue]}
  }]] {
  place_inst -name $inst -origin [list $x $y] -orientation R0 -status FIRM
  set y [expr {ceil(($y + $height + $gap) / 0.42 - 1e-6) * 0.42}]
}

place_pins -hor_layers Metal3 -ver_layers Metal2
