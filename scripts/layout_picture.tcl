# Dumps die, fences, cell boxes by unit and pin boxes of a database for layout_picture.py
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Cells by the unit that owns them
# Clock gates go last, so that they are drawn over their units.
set gates {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
    lappend gates $box
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } else {
    set unit [lindex [split [string map {. /} [$inst getName]] /] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach box $gates {
  puts $out "clock_gate [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
