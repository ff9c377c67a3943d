# Pins, supply straps, SRAM obstructions and layer spacings of a routed database, in database units

read_db $::env(ACCEPT_DATABASE)
set block [ord::get_db_block]
set out [open $::env(ACCEPT_LAYOUT) w]

set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "spacing [$layer getName] [$layer getSpacing]"
  }
}

# Pins
foreach bterm [$block getBTerms] {
  puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Supply straps on the top supply layer
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        puts $out "strap $net_name TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# SRAM obstructions, placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set left [[$inst getBBox] xMin]
  set bottom [[$inst getBBox] yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box [$master getObstructions] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch $orient {
      R0 {}
      MX {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      MY {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] \
          x0 x1 y0 y1
      }
      default {
        error "[$inst getName] has orientation $orient"
      }
    }
    puts $out "sram [[$box getTechLayer] getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
      [expr {$left + $x1}] [expr {$bottom + $y1}]"
  }
}
close $out
