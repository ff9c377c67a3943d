# SRAM rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set spacing 5.0

proc find_sram {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${unit}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Expected one SRAM inside $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_up {x origin step} {
  return [expr {$origin + ceil(($x - $origin) / $step - 1e-6) * $step}]
}

# North row
# Geometry 0, r-t 1 and geometry 2 stand west to east from the core's corner,
# 5 um apart and upright. Their pins all lie on the bottom edge, so R0 faces
# them south into the core. A core wider than the row leaves its spare width
# at the east end, next to the result egress.
set north_row {}
set x $core_left
foreach unit {u_geometry_0 u_rt_1 u_geometry_2} {
  set inst [find_sram $unit]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
  lappend north_row $inst
  set x [snap_up [expr {$x + $width + $spacing}] $core_left $site_width]
}
if {$x - $spacing > $core_right + 1e-6} {
  error [format "The north SRAM row needs %.2f um, and the core is %.2f um wide" \
    [expr {$x - $spacing - $core_left}] [expr {$core_right - $core_left}]]
}

# South row
# Each station's r-t and geometry SRAMs share a column, so every south macro is
# centered under its station's north macro. MX mirrors it to face its pins north.
set south_row {}
foreach {unit partner} {u_rt_0 u_geometry_0 u_geometry_1 u_rt_1 u_rt_2 u_geometry_2} {
  set inst [find_sram $unit]
  set above [[find_sram $partner] getBBox]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set center [expr {([$above xMin] + [$above xMax]) / 2.0 / $dbu}]
  set x [snap_up [expr {$center - $width / 2}] $core_left $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  lappend south_row $inst
}

# Row checks
foreach row [list $north_row $south_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    if {$gap < $spacing - 1e-6 || $gap > 40.0} {
      error [format "%s and %s stand %.2f um apart, outside 5 to 40 um, where the halos close the gap" \
        [$west getName] [$east getName] $gap]
    }
  }
  foreach inst $row {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
      error "[$inst getName] reaches outside the core"
    }
  }
}

foreach inst [concat $north_row $south_row] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
