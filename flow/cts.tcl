# Clock tree finishing: fanout, gated branches and SRAMs, the AXI tree

set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_nets -of_objects [sta_pin $iterm]]
    }
  }
  return [get_nets [$net getName]]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells that pass the clock on: buffers, delay cells and clock gates
proc clock_passes {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || $name eq "sg13g2_slgcp_1"}]
}

# Clock nets from a port: every net reached through buffers and clock gates
proc clock_nets {port} {
  set pending [list [[$::tree_block findBTerm $port] getNet]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {![clock_passes $master]} {
        continue
      }
      set output [output_net [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

# Registers and SRAMs below a clock pin
proc clock_sinks {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![clock_passes $master]} {
    return [list $iterm]
  }
  set sinks {}
  set output [output_net [$iterm getInst]]
  if {$output ne "NULL"} {
    foreach load [net_loads $output] {
      lappend sinks {*}[clock_sinks $load]
    }
  }
  return $sinks
}

proc late_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Fanout
# The builder's wider segments leave some roots driving 16 leaf buffers, over
# the kit's fanout limit of 8. Those loads are split into groups of 8 by
# position, each behind a buffer of its own.
set split_count 0
foreach port {clk axi_clk} {
  foreach net [clock_nets $port] {
    set loads [net_loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -real -index 1 [lmap iterm $loads { list $iterm {*}[iterm_location $iterm] }]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [sta_net $net] \
        -load_pins [lmap entry $group { sta_pin [lindex $entry 0] }] -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split_net
      incr split_count
    }
  }
}
puts "Clock fanout: $split_count buffers added to split nets over 8 loads"

# Gated trees
# Below each gate copy (at most 32 flops) the builder puts an H-tree of its
# root and tree buffer, sg13g2_buf_16: a buffer driving eight more, each
# driving about four flops. On run 021's placement that was 2,578
# sg13g2_buf_16 behind the gates, 117,000 um2 or 3.5% of the core, each
# switching with its gate. The loads below a gate are a few flops and buffers
# within the copy's cluster, so these buffers become sg13g2_buf_4, the leaf
# clusters' cell, before the branches are measured. The buffer that the gate
# drives, which drives the eight others, becomes sg13g2_buf_8: with
# sg13g2_buf_4 there too, a probe on run 021's placement put the latest
# register at 2.723 ns on its extraction, over the 2.7 ns limit.
set small_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set first_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set gated_swapped 0
set small_buffers {}
set ::gated_nets [dict create]
foreach inst [$::tree_block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  # entries: net, and whether the gate drives it
  set pending [list [list [output_net $inst] 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net first
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    dict set ::gated_nets [$net getName] 1
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {![string match sg13g2_buf_* $name]} {
        continue
      }
      set master [expr {$first ? $first_buffer : $small_buffer}]
      if {$name ne [$master getName]} {
        $load swapMaster $master
        incr gated_swapped
      }
      if {!$first} {
        lappend small_buffers $load
      }
      lappend pending [list [output_net $load] 0]
    }
  }
}
puts "Gated trees: $gated_swapped buffers below clock gates resized, sg13g2_buf_8 where the gate drives them and\
  sg13g2_buf_4 below"
estimate_parasitics -placement

# Sign-off holds the clock edge at a register to 150 ps at the typical
# corner. Run 022 had six leaf nets below gates whose sg13g2_buf_4 drove 135
# to 214 fF once routed, with edges up to 251 ps there. The placement
# estimate gave those nets 77 to 129 fF, as little as 0.57 of the extracted
# load, and sg13g2_buf_4 reaches 150 ps near 130 fF, so a leaf buffer whose
# net is estimated above 60 fF becomes sg13g2_buf_8.
set leaf_load_limit 0.06e-12
set leaf_upsized 0
foreach inst $small_buffers {
  set net [output_net $inst]
  if {$net ne "NULL" && [sta::Net_capacitance [sta_net $net] [sta::cmd_scene] max] > $leaf_load_limit} {
    $inst swapMaster $first_buffer
    incr leaf_upsized
  }
}
puts "Gated trees: $leaf_upsized leaf buffers over [expr {$leaf_load_limit * 1e15}] fF estimated made sg13g2_buf_8"
estimate_parasitics -placement

# Branches
# Most registers sit behind clock gates, each gate with a tree of its own
# below it, so a gated flop sees the clock one gate and one tree level later
# than a register on the root tree. The builder is told to leave its branches
# unbalanced (-no_insertion_delay), since its own balancing delayed every
# branch to the latest one as it estimated it, 3.28 ns on run 020's
# placement. A branch can only be made later, by delay in front of it, so the
# latest branch as built sets the target and every earlier one is brought up
# to it. The branches are the gates, the SRAM clock pins, and each group of
# up to four registers on the root tree behind one tree net, which first gets
# a delay cell of its own in front of those registers. The target is taken once,
# from the tree as built: found again after a round, it would follow the
# branches that the round's whole stages overshot. Whole stages of
# sg13g2_dlygate4sd3_1 (about 0.55 ns at the slow corner) and then of
# sg13g2_dlygate4sd1_1 (about 0.22 ns) go in first, and sg13g2_buf_4 stages
# (about 0.13 ns) close what is left. A delay cell spends a third to a half of
# a buffer's energy for each nanosecond it delays, and with buffers alone the
# trim put 1,073 sg13g2_buf_4 ahead of the gates on run 020's placement.
set trim_pins {}
foreach inst [$::tree_block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend trim_pins [$inst findITerm CLK]
  } elseif {[$master isBlock]} {
    lappend trim_pins [$inst findITerm A_CLK]
  }
}

set gated_sinks [dict create]
foreach iterm $trim_pins {
  foreach sink [clock_sinks $iterm] {
    dict set gated_sinks [[$sink getInst] getName] 1
  }
}
set root_groups [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $gated_sinks [[$iterm getInst] getName]]} {
    dict lappend root_groups [[$iterm getNet] getName] $iterm
  }
}

# A delay cell drives at most four registers. Its output is weak, and run
# 022's groups of five to eight registers (34 to 45 fF once routed) gave clock
# edges of 150 to 182 ps at the typical corner, over sign-off's 150 ps.
set group_size 4
set root_count 0
set root_group_count 0
dict for {net_name iterms} $root_groups {
  set iterms [lsort -real -index 1 [lmap iterm $iterms { list $iterm {*}[iterm_location $iterm] }]]
  for {set first 0} {$first < [llength $iterms]} {incr first $group_size} {
    set group [lmap entry [lrange $iterms $first [expr {$first + $group_size - 1}]] { lindex $entry 0 }]
    set group_buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta_net [[lindex $group 0] getNet]] \
      -load_pins [lmap iterm $group { sta_pin $iterm }] -location [iterm_location [lindex $group 0]] \
      -buffer_name clock_root_group -net_name clock_root_group_net]
    lappend trim_pins [sta::sta_to_db_pin [get_pins -of_objects $group_buffer -filter "direction == input"]]
    incr root_count [llength $group]
    incr root_group_count
  }
}
estimate_parasitics -placement

proc branch_means {pins} {
  set means {}
  foreach iterm $pins {
    set sinks [clock_sinks $iterm]
    if {[llength $sinks]} {
      lappend means [list $iterm [late_mean $sinks]]
    }
  }
  return $means
}

proc trim_round {means target cell step nearest} {
  set added 0
  foreach entry $means {
    lassign $entry iterm behind
    set stages [expr {($target - $behind) / $step + ($nearest ? 0.5 : 0.0)}]
    for {set stage 0} {$stage < int($stages)} {incr stage} {
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
        -location [iterm_location $iterm] -buffer_name clock_trim -net_name clock_trim_net
      incr added
    }
  }
  estimate_parasitics -placement
  return $added
}

set means [branch_means $trim_pins]
set values [lmap entry $means { lindex $entry 1 }]
puts [format "Clock branches as built: %d, %d registers of the root tree in %d groups, from %.3f to %.3f ns" \
  [llength $means] $root_count $root_group_count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
set target [tcl::mathfunc::max {*}$values]
set long_count [trim_round $means $target sg13g2_dlygate4sd3_1 0.55 0]
set short_count [trim_round [branch_means $trim_pins] $target sg13g2_dlygate4sd1_1 0.22 0]
set buffer_count [trim_round [branch_means $trim_pins] $target sg13g2_buf_4 0.13 1]
set values [lmap entry [branch_means $trim_pins] { lindex $entry 1 }]
puts [format "Clock trim: %d long and %d short delay cells and %d buffers ahead of %d branches, target %.3f ns,\
  branches from %.3f to %.3f ns" $long_count $short_count $buffer_count [llength $trim_pins] $target \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# AXI tree delay
# The axi_clk tree reaches only the AXI engine's registers beside the west
# pins, so it is built far shallower than the core tree. We delay it at its
# port to the core tree's mean, in two parts. The first copies the core
# tree's entry: a buffer where the core tree first branches, about 0.9 mm
# east, and one back beside the port, so that the AXI clock crosses the same
# length of wire as the core clock. Buffer delay alone grows by a third more
# from the fast to the slow corner than the core tree does, and a chain of
# buffers alone left the AXI tree 0.16 ns late at the slow corner and
# 0.19 ns early at the fast one. A chain of small buffers then makes up the
# rest, with its length chosen for the smallest offset over both corners.
proc mean_arrivals {clock} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  set means [dict create]
  foreach scene [sta::scenes] {
    set sum 0.0
    set count 0
    foreach pin $pins {
      sta::with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
      foreach {line name early late} [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+)} $report] {
        if {$name eq $clock && [string is double -strict $early] && [string is double -strict $late]} {
          set sum [expr {$sum + ($early + $late) / 2.0}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "No rising $clock arrival at any register at $scene"
    }
    dict set means $scene [expr {$sum / $count}]
  }
  return $means
}

# The placement estimate overstates the AXI trunk's long wire against the
# core tree, whose delay is mostly in cells. Run 021's tree stage put the AXI
# mean -0.030 ns (slow) and +0.046 ns (fast) from the core mean, and its
# extraction -0.337 and -0.117 ns, past the 0.3 ns limit. The offsets are
# therefore judged with that shift added, so that the chain aims at the
# routed design.
set ::axi_extraction_shift [dict create slow -0.307 fast -0.163]
proc axi_offsets {core_means} {
  estimate_parasitics -placement
  set offsets [dict create]
  dict for {corner time} [mean_arrivals axi_clk] {
    dict set offsets $corner [expr {$time - [dict get $core_means $corner] + [dict get $::axi_extraction_shift $corner]}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}

proc report_offsets {label offsets} {
  set text [lmap {corner value} $offsets { format "%s %+.3f ns" $corner $value }]
  puts "AXI tree $label: [join $text {, }] from the core mean, extraction shift included"
}

set core_means [mean_arrivals core_clk]
set offsets [axi_offsets $core_means]
report_offsets "as built" $offsets

# Core trunk entry
# The port's wire ends where the core tree first branches, past any single
# buffer at the port.
set trunk_net [[$::tree_block findBTerm clk] getNet]
while {[llength [net_loads $trunk_net]] == 1} {
  set trunk_net [output_net [[lindex [net_loads $trunk_net] 0] getInst]]
}
set trunk_x 0.0
set trunk_y 0.0
set trunk_loads [net_loads $trunk_net]
foreach iterm $trunk_loads {
  lassign [iterm_location $iterm] x y
  set trunk_x [expr {$trunk_x + $x / [llength $trunk_loads]}]
  set trunk_y [expr {$trunk_y + $y / [llength $trunk_loads]}]
}
set axi_port [[$::tree_block findBTerm axi_clk] getBBox]
set axi_x [expr {[[$::tree_block getCoreArea] xMin] / double($::tree_dbu) + 10.0}]
set axi_y [expr {([$axi_port yMin] + [$axi_port yMax]) / 2.0 / $::tree_dbu}]
set axi_net [get_nets [[[$::tree_block findBTerm axi_clk] getNet] getName]]
insert_buffer -buffer_cell sg13g2_buf_16 -net $axi_net -location [list $axi_x $axi_y] \
  -buffer_name axi_clock_return -net_name axi_clock_return_net
set trunk_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $axi_net -location [list $trunk_x $trunk_y] \
  -buffer_name axi_clock_trunk -net_name axi_clock_trunk_net]
set offsets [axi_offsets $core_means]
report_offsets [format "through the trunk at (%.0f, %.0f) um" $trunk_x $trunk_y] $offsets

# Chain
# The stages go in at the end of the wire back, ahead of the buffer there,
# so each one adds the same step. The first stage gives the step at each
# corner, the bulk of the chain follows from it, and single stages are added
# while they still help.
set chain_net [get_nets -of_objects [get_pins -of_objects $trunk_buffer -filter "direction == output"]]
set stage_count 0
proc add_axi_stages {count} {
  upvar 1 chain_net chain_net stage_count stage_count axi_x axi_x axi_y axi_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $chain_net \
      -location [list [expr {$axi_x + 4.0 * ($stage_count % 8)}] [expr {$axi_y + 4.0 * ($stage_count / 8)}]] \
      -buffer_name axi_clock_delay -net_name axi_clock_delay_net
    incr stage_count
  }
}
if {[tcl::mathfunc::min {*}[dict values $offsets]] < 0} {
  set before $offsets
  add_axi_stages 1
  set offsets [axi_offsets $core_means]
  set step [dict map {corner value} $offsets { expr {$value - [dict get $before $corner]} }]
  set best 0
  for {set count 1} {$count < 40} {incr count} {
    set predicted [dict map {corner value} $offsets { expr {$value + $count * [dict get $step $corner]} }]
    set current [dict map {corner value} $offsets { expr {$value + $best * [dict get $step $corner]} }]
    if {[worst_offset $predicted] < [worst_offset $current]} {
      set best $count
    }
  }
  if {$best > 0} {
    add_axi_stages $best
    set offsets [axi_offsets $core_means]
  }
  while {$stage_count < 40} {
    set predicted [dict map {corner value} $offsets { expr {$value + [dict get $step $corner]} }]
    if {[worst_offset $predicted] >= [worst_offset $offsets]} {
      break
    }
    add_axi_stages 1
    set offsets [axi_offsets $core_means]
  }
}
report_offsets "with $stage_count chain stages" $offsets

# Clock wire spacing
# The builder gives its upper nets a rule of double spacing on every layer.
# The router places the wire ends at cell pins by the kit's spacing, and read
# back, those ends missed the rule in 263 places on run 019, every one on
# Metal1 or Metal2: a clock pin's via beside a supply rail, or a clock wire on
# the track next to another net's pin via. The rule is therefore kept on
# Metal3 to Metal5, where the long clock wires run, and Metal1 and Metal2
# keep the kit's spacing. The same nets carry it.
# With a rule on the root net of every gate copy's tree, the incremental
# global route after the global-route repair stopped with GRT-0183 (heap
# underflow during 3D maze routing) on such a net in run 021's first
# attempt. So the nets are only marked here (property clock_spacing) and
# carry no rule through global routing and its repairs; the hook after
# global routing gives them the rule ahead of detailed routing.
# Only the root tree's nets, from the port to the gates, are marked. Read
# back, run 021's routed design missed the rule in 15 places, every one on
# the root net of a tree below a gate (10 in the register file's entry
# trees), whose short wires run among the unit's own dense wiring.
create_ndr -name clock_spacing -width {Metal1 *1 Metal2 *1 Metal3 *1 Metal4 *1 Metal5 *1 TopMetal1 *1 TopMetal2 *1} \
  -spacing {Metal1 *1 Metal2 *1 Metal3 *2 Metal4 *2 Metal5 *2 TopMetal1 *1 TopMetal2 *1}
set spacing_rule [$::tree_block findNonDefaultRule clock_spacing]
set ruled_nets 0
foreach net [$::tree_block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $rule ne $spacing_rule} {
    if {![dict exists $::gated_nets [$net getName]]} {
      odb::dbBoolProperty_create $net clock_spacing 1
      incr ruled_nets
    }
    $net setNonDefaultRule NULL
  }
}
puts "Clock spacing: $ruled_nets nets marked for double spacing on Metal3 to Metal5 after global routing"
