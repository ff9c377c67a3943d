# Metal-only ECO on the routed database
# The change file moves pins between nets and does nothing else: every cell
# keeps its master and place, the fill stays, and only the nets that the
# edits touch lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_eco_start.odb 5_metal_eco_start.sdc
source $::env(FASTROUTE_TCL)

set started [clock seconds]
set block [ord::get_db_block]
set route $::env(METAL_ECO_ROUTE)
puts "Metal ECO: [ord::thread_count] threads, changes from $::env(METAL_ECO_CHANGES)"

# Pin named INSTANCE/PIN on a change line
# Instance names hold slashes of their own, so the pin follows the last one.
proc find_pin {place line} {
  set slash [string last / $place]
  if {$slash < 1 || $slash == [string length $place] - 1} {
    error "Metal ECO: line $line: $place is not INSTANCE/PIN"
  }
  set inst_name [string range $place 0 [expr {$slash - 1}]]
  set pin_name [string range $place [expr {$slash + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Metal ECO: line $line: no instance $inst_name"
  }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} {
    error "Metal ECO: line $line: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
    error "Metal ECO: line $line: $place is a supply pin"
  }
  return $term
}

# Signal net of a change line, NULL if the database has none
proc signal_net {name line} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
    error "Metal ECO: line $line: $name is a supply net"
  }
  return $net
}

# Change file
# One edit a line, # to the end of a line is a comment:
#   disconnect INSTANCE/PIN     the pin leaves its net
#   connect INSTANCE/PIN NET    the pin, on no net by then, joins NET (created
#                               if the database has no such net)
#   reroute NET                 NET loses its wires and is routed again
# Names are as the database spells them, backslashes included, so a line is
# split on blanks and never read as a Tcl list. The edits are checked in
# order against the state that the lines before them leave, and nothing
# changes until every line has passed.
set edits {}
set pin_nets [dict create]
set new_nets [dict create]
set counts {disconnect 2 connect 3 reroute 2}
set line 0
set stream [open $::env(METAL_ECO_CHANGES)]
while {[gets $stream text] >= 0} {
  incr line
  set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists $counts $verb]} {
    error "Metal ECO: line $line: unknown edit $verb (disconnect, connect or reroute)"
  }
  if {[llength $words] != [dict get $counts $verb]} {
    error "Metal ECO: line $line: $verb takes [expr {[dict get $counts $verb] - 1}] names: $text"
  }
  if {$verb eq "reroute"} {
    set name [lindex $words 1]
    if {[signal_net $name $line] eq "NULL" && ![dict exists $new_nets $name]} {
      error "Metal ECO: line $line: no net $name"
    }
    lappend edits [list $line reroute {} $name]
    continue
  }

  set place [lindex $words 1]
  set term [find_pin $place $line]
  if {![dict exists $pin_nets $place]} {
    set net [$term getNet]
    dict set pin_nets $place [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set current [dict get $pin_nets $place]
  if {$verb eq "disconnect"} {
    if {$current eq ""} {
      error "Metal ECO: line $line: $place is on no net"
    }
    lappend edits [list $line disconnect $term $current]
    dict set pin_nets $place ""
  } else {
    set name [lindex $words 2]
    if {$current ne ""} {
      error "Metal ECO: line $line: $place is already on net $current"
    }
    if {[signal_net $name $line] eq "NULL" && ![dict exists $new_nets $name]} {
      dict set new_nets $name $line
    }
    lappend edits [list $line connect $term $name]
    dict set pin_nets $place $name
  }
}
close $stream
if {[llength $edits] == 0} {
  error "Metal ECO: $::env(METAL_ECO_CHANGES) holds no edit"
}

# Starting state
# Each cell's master, place, orientation and status, and each net's wire as
# encoded, to show what the router moved. Reading the wires takes about 30 s
# a side at 100,000 nets.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $codes
  }
  return $signatures
}

set start_places [cell_places]
if {$route} {
  set start_wires [wire_signatures]
}

# Edits
# The spare cells and their tie nets are dont_touch, which refuses any new
# connection, so each named cell and net is freed for its edit and marked
# again after.
if {$route} {
  global_route -start_incremental
}
set held {}
foreach edit $edits {
  lassign $edit line verb term name
  set objects [list [$block findNet $name]]
  if {$term ne ""} {
    lappend objects [$term getInst] [$term getNet]
  }
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set touched [dict create]
foreach edit $edits {
  lassign $edit line verb term name
  dict set touched $name 1
  if {$verb eq "disconnect"} {
    $term disconnect
    puts "Metal ECO: line $line: [[$term getInst] getName]/[[$term getMTerm] getName] leaves $name"
  } elseif {$verb eq "connect"} {
    set net [$block findNet $name]
    set created ""
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      set created " (new net)"
    }
    $term connect $net
    puts "Metal ECO: line $line: [[$term getInst] getName]/[[$term getMTerm] getName] joins $name$created"
  } else {
    puts "Metal ECO: line $line: $name is routed again"
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Drivers and loads of the touched nets
# A net with loads needs exactly one driver. One left with a driver alone
# (a tie cell whose only load moved away) is reported and kept.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    set place "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      lappend drivers $place
    } else {
      lappend loads $place
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers [$port getName]
    } else {
      lappend loads [$port getName]
    }
  }
  if {[llength $drivers] > 1 || ([llength $drivers] == 0 && [llength $loads] > 0)} {
    error "Metal ECO: net $name has [llength $drivers] drivers ([join $drivers {, }]) for [llength $loads] loads"
  }
  if {[llength $loads] == 0} {
    puts "Metal ECO: net $name is left without a load: [join $drivers {, }]"
  } else {
    puts "Metal ECO: net $name: [join $drivers {, }] drives [join $loads {, }]"
  }
}

if {!$route} {
  puts "Metal ECO: [llength $edits] edits checked and applied, [dict size $touched] nets touched, nothing routed or written"
  exit
}

# Global route of the touched nets
proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict keys $touched]
puts "Metal ECO: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
set global_routed [clock seconds]

# Untouched nets with a non-default rule
# The tree's nets carry the tree builder's double-spacing rule. Reading a
# released database back, the router finds places where such a wire stands
# closer than that rule, though not closer than the kit's spacing (263 on run
# 019's design), and rips up and reroutes the clock trunks to clear them.
# Those nets lose their rule for this routing and are held to the kit's
# spacing, as sign-off holds them. The router then writes their wires back
# without the rule, so each one whose shapes it left as they were gets its
# released wire back, and its rule.
proc via_exit {via layer} {
  if {[[$via getTopLayer] getName] eq $layer} {
    return [[$via getBottomLayer] getName]
  }
  return [[$via getTopLayer] getName]
}

proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {[llength $last]} {
        lappend shapes [list $layer {*}[lsort -integer [list [lindex $last 0] [lindex $point 0]]] \
          {*}[lsort -integer [list [lindex $last 1] [lindex $point 1]]]]
      } else {
        lappend shapes [list $layer {*}$point]
      }
      set last [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend shapes [list [$via getName] {*}$last]
      set layer [via_exit $via $layer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend shapes [list [$via getName] {*}$last]
      set layer [via_exit $via $layer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend shapes [list $layer patch {*}$last]
    }
  }
  return [lsort -unique $shapes]
}

set relaxed {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set released [$net getWire]
  if {$released ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $released
    set released $copy
  }
  lappend relaxed [list $net $rule $released]
  $net setNonDefaultRule NULL
}
puts "Metal ECO: [llength $relaxed] untouched nets with a non-default rule held to the kit's spacing while routing"

# Detailed route
# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on nets that no edit touched. Routing those nets again from
# their guides as well has served, so the nets that its messages name lose
# their wires and the router runs once more. Should it stop again, those nets
# belong in the change file as reroute lines.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_metal_eco_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_arguments} message]
set messages [utl::teeStringEnd]
if {$failed} {
  if {![string match *DRT-1231* "$message $messages"]} {
    error $message
  }
  set stuck [dict create]
  foreach text [split $messages \n] {
    if {![string match *DRT-1231* $text]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $text] {
      set word [string trim $word .,;:()]
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set term [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          dict set stuck [[$term getNet] getName] 1
        }
      } elseif {[$block findNet $word] ne "NULL" && ![[$block findNet $word] isSpecial]} {
        dict set stuck $word 1
      }
    }
  }
  if {[dict size $stuck] == 0} {
    error "Metal ECO: the detailed router stopped with DRT-1231 and its messages name no net"
  }
  puts "Metal ECO: DRT-1231 on [dict size $stuck] nets, routed again: [join [lsort [dict keys $stuck]] {, }]"
  destroy_wires [dict keys $stuck]
  if {[catch {detailed_route {*}$route_arguments} message]} {
    error "Metal ECO: the detailed router stopped again ($message); add reroute lines for\
      [join [lsort [dict keys $stuck]] {, }] to the change file"
  }
}
set violations [drt::detailed_route_num_drvs]
set restored 0
foreach item $relaxed {
  lassign $item net rule released
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$released eq "NULL"} {
    continue
  }
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $released]} {
    odb::dbWire_destroy $wire
    $released attach $net
    incr restored
  } else {
    odb::dbWire_destroy $released
  }
}
puts "Metal ECO: $restored of them have their released wire back, the router having left its shapes"
set detail_routed [clock seconds]
puts "Metal ECO: $violations detailed route violations"

# Cells and wires against the start
set end_places [cell_places]
if {[dict size $end_places] != [dict size $start_places]} {
  error "Metal ECO: [dict size $start_places] cells at the start, [dict size $end_places] now"
}
set moved {}
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "Metal ECO: [llength $moved] cells changed master, place or status: [join [lrange $moved 0 9] {, }]"
}
puts "Metal ECO: [dict size $end_places] cells, each with its master and place unchanged"

set end_wires [wire_signatures]
set neighbours {}
dict for {name signature} $end_wires {
  if {![dict exists $touched $name] && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature)} {
    lappend neighbours $name
  }
}
dict for {name signature} $start_wires {
  if {![dict exists $touched $name] && ![dict exists $end_wires $name]} {
    lappend neighbours $name
  }
}
puts "Metal ECO: [llength $neighbours] other nets' wires moved by the router\
  [expr {[llength $neighbours] ? "([join [lrange [lsort $neighbours] 0 19] {, }])" : ""}]"

if {![design_is_routed]} {
  error "Metal ECO: the design has unrouted nets"
}

# Antennas are reported but not repaired here: a diode would be a new cell.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_metal_eco_antennas.log]
puts "Metal ECO: $antenna_nets nets over the antenna rule"

puts "Metal ECO: run time [expr {$detail_routed - $started}] s (global route\
  [expr {$global_routed - $started}] s, detailed route [expr {$detail_routed - $global_routed}] s)"

if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_metal_eco_violations.odb
  error "Metal ECO: $violations detailed route violations remain, see $::env(REPORTS_DIR)/5_metal_eco_drc.rpt"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Metal ECO: routed clean"
