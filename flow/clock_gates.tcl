# Clock gate copies, ahead of the clock tree
# A gate drives its register group through a tree of its own, and a group
# spread over a unit makes that tree deep. On run 020's placement the
# solver's 604 flops behind one gate, over its 1.4 mm strip, saw the clock
# 1.1 ns after the gate's own clock pin. Every gate with more than 32 flops is
# therefore copied, so that each copy drives a cluster of at most 32
# neighbouring flops through at most four leaf buffers, one tree level. A copy
# stands at its cluster's centre until legalization after the tree gives it a
# site. Clusters come from cutting the group's box across its longer side.
# The copies share the gate's clock, enable and test enable, so the function
# is unchanged. With copies above 64 flops the latest flop saw the clock at
# 3.10 ns on that placement, and with copies above 32 at 2.93 ns.

set gate_limit 32
set gate_block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_group {pins parts} {
  if {$parts <= 1} {
    return [list $pins]
  }
  set points [lmap pin $pins { list $pin {*}[pin_point $pin] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $pins] * double($first_parts) / $parts))}]
  set first [lmap point [lrange $sorted 0 [expr {$cut - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $cut end] { lindex $point 0 }]
  return [concat [split_group $first $first_parts] [split_group $second [expr {$parts - $first_parts}]]]
}

proc place_at_centre {inst pins} {
  set points [lmap pin $pins { pin_point $pin }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$gate_block getInsts] {
  if {[$inst getMaster] eq $gate_master && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}

set copies 0
set copied_gates 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_limit} {
    continue
  }
  set clusters [split_group $sinks [expr {int(ceil([llength $sinks] / double($gate_limit)))}]]
  place_at_centre $gate [lindex $clusters 0]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $gate_block $gate_master "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $gate_block "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $cluster
    incr copies
  }
  incr copied_gates
}
global_connect
puts "Clock gate copies: $copies copies of $copied_gates gates with more than $gate_limit flops, [llength $gates] gates in all"
