# Spare cells of one database: their state, and the distance from every register to a free spare of each kind

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {double($::env(SPARE_DISTANCE))}]
set kinds {nand2 nor2 inv ao21 xor2 mux2 buf dff gate tiehi}

set failures 0
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spares and their state
# A free spare has every input on a spare tie net and no output in use. A
# used one (after a metal-only change) is counted, and only free ones cover.
set bucket_size 140.0
set free [dict create]
set counts [dict create]
set used 0
set loose 0
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    incr loose
  }
  if {[regexp {^spare_\d+_tielo_\d+$} $name]} {
    incr ties
    continue
  }
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} $name -> kind] || $kind ni $kinds} {
    verdict 0 "$name is no spare kind of the plan"
    continue
  }
  set in_use 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {[$term isInputSignal]} {
      if {$net eq "NULL" || ![regexp {^spare_\d+_tie_\d+$} [$net getName]]} {
        set in_use 1
      }
    } elseif {$net ne "NULL"} {
      set in_use 1
    }
  }
  dict incr counts $kind
  if {$in_use} {
    incr used
    continue
  }
  lassign [centre $inst] x y
  dict lappend free $kind [list $x $y]
  dict lappend free "$kind [expr {int($x / $bucket_size)}] [expr {int($y / $bucket_size)}]" [list $x $y]
}

puts [format "%-6s %6s %6s %12s %s" kind spares free "farthest um" register]
verdict [expr {$loose == 0}] "$loose spare cells not fixed in place"

# Registers
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
    lappend registers [concat [centre $inst] [list [$inst getName]]]
  }
}

# Nearest free spare of a kind, searched in rings of buckets
proc nearest {kind x y} {
  set column [expr {int($x / $::bucket_size)}]
  set line [expr {int($y / $::bucket_size)}]
  set best inf
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $::free "$kind $i $j"]} {
          continue
        }
        foreach spot [dict get $::free "$kind $i $j"] {
          set best [expr {min($best, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
        }
      }
    }
    # Any spare beyond this ring is at least a ring's width away.
    if {$best <= $ring * $::bucket_size} {
      break
    }
  }
  return $best
}

foreach kind $kinds {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set spots [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  set farthest 0.0
  set worst ""
  if {$spots} {
    foreach register $registers {
      lassign $register x y name
      set distance [nearest $kind $x $y]
      if {$distance > $farthest} {
        set farthest $distance
        set worst $name
      }
    }
  } else {
    set farthest inf
  }
  puts [format "%-6s %6d %6d %12.1f %s" $kind $count $spots $farthest $worst]
  puts "FIGURE spare_${kind}_farthest_um [format %.1f $farthest]"
  verdict [expr {$spots > 0 && $farthest <= $limit}] [format "%s within %.1f um of every register (limit %.1f)" $kind $farthest $limit]
}

puts "FIGURE spare_registers [llength $registers]"
puts "FIGURE spare_used $used"
puts "FIGURE spare_ties $ties"
puts "[llength $registers] registers, $used spares in use, $ties spare tie cells"
puts "spare_cells [expr {$failures == 0 ? "PASS" : "FAIL"}]"
