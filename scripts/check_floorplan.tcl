# Floorplan and scan rules, held against a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set ::env(HYACINTH_CF_MODE) func
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {rule passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc sram {unit} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${unit}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "No SRAM inside $unit"
}

# Utilization
# 54% of the placement-start netlist on a 1.6:1 core, or the core held at the
# north SRAM row's 1,620 um with the utilization below target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect_ratio [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect_ratio - 1.6) < 0.01}] \
  [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect_ratio]
if {$core_width < 1621.0} {
  verdict utilization [expr {$utilization <= 55.0}] \
    [format "%.1f%% with the core held at the north SRAM row's width (the 54%% target is missed)" $utilization]
} else {
  verdict utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "%.1f%% (target 54%%)" $utilization]
}

# SRAM rows
# North row R0 and flush with the core's top edge, south row MX and flush with
# its bottom edge, west to east in the order below, at least 5 um apart, with
# each station's two SRAMs in one column and every signal pin on the edge that
# faces the core.
set rows {north {u_geometry_0 u_rt_1 u_geometry_2} south {u_rt_0 u_geometry_1 u_rt_2}}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
verdict macro_count [expr {[llength $macros] == 6}] "[llength $macros] SRAMs"
foreach {row units} $rows {
  set previous ""
  foreach unit $units {
    set inst [sram $unit]
    set box [$inst getBBox]
    set name [$inst getName]
    verdict fixed [$inst isFixed] "$name is [$inst getPlacementStatus]"
    verdict inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
      && [$box yMax] <= [$core yMax]}] "$name lies in the core"
    lassign [$inst getLocation] x y
    verdict grid [expr {$x % 5 == 0 && $y % 5 == 0}] \
      [format "%s at (%.3f, %.3f) on the manufacturing grid" $name [um $x] [um $y]]
    set wanted [expr {$row eq "north" ? "R0" : "MX"}]
    verdict orientation [expr {[$inst getOrient] eq $wanted}] "$name is [$inst getOrient] (wanted $wanted)"
    set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict flush $flush "$name stands on the core's $row edge"
    set facing 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {$row eq "north" && [$pin yMax] > [$box yMin] + $dbu || $row eq "south" && [$pin yMin] < [$box yMax] - $dbu} {
        set facing 0
      }
    }
    verdict pins_face_core $facing "$name has every signal pin on its core side"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      verdict spacing [expr {$gap >= 5.0 - 1e-3}] [format "%.2f um between %s and %s" $gap [$previous getName] $name]
    }
    set previous $inst
  }
}
foreach station {0 1 2} {
  set north [sram [lindex [dict get $rows north] $station]]
  set south [sram [lindex [dict get $rows south] $station]]
  set center [expr {([[$south getBBox] xMin] + [[$south getBBox] xMax]) / 2}]
  verdict column [expr {$center >= [[$north getBBox] xMin] && $center <= [[$north getBBox] xMax]}] \
    "station $station: [$south getName] stands under [$north getName]"
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      verdict overlap 0 "[$first getName] overlaps [$second getName]"
    }
  }
}

# Keep-outs
# No row, and so no cell, lies within 20 um of an SRAM on the core's side or in
# the gaps between SRAMs. A cell counts as inside when its center is.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {20 * $dbu}]
  lappend keepouts [list [$inst getName] [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
foreach {row units} $rows {
  foreach west [lrange $units 0 end-1] east [lrange $units 1 end] {
    set west_box [[sram $west] getBBox]
    set east_box [[sram $east] getBBox]
    lappend keepouts [list "gap $west to $east" [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
      [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
  }
}
foreach keepout $keepouts {
  lassign $keepout name left bottom right top
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr intruders
    }
  }
  verdict halo [expr {$intruders == 0}] "$intruders rows reach into the keep-out of $name"
}
set in_keepout 0
set legalized 1
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [lindex $row_origin 1]) % $row_height != 0} {
    set legalized 0
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      incr in_keepout
      break
    }
  }
}
if {$legalized} {
  verdict keepout_cells [expr {$in_keepout == 0}] "$in_keepout cells have their center in a keep-out"
} else {
  puts "NOTE keepout_cells: $in_keepout cells have their center in a keep-out before legalization,\
    which moves them onto rows"
}

# Pin sides
# Hit link in the band's northern half on the west edge, AXI4-Lite, scan,
# clocks and resets in its southern half, the result link on the east edge
# centered on the band. Signal pins use Metal2 or Metal3, supply pins TopMetal1.
set band_bottom [um [$core yMin]]
set band_top [um [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin]} {
    set band_top [expr {min($band_top, [um [$box yMin]] - 20)}]
  } else {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]] + 20)}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set result_sum 0.0
set result_count 0
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set box ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      set box $shape
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    verdict supply_pins [expr {[lsort -unique $layers] eq "TopMetal1"}] "$name on [lsort -unique $layers]"
    continue
  }
  if {$box eq ""} {
    verdict pin_side 0 "$name is not placed"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "north or south"}]
  if {[string match hit_* $name]} {
    set passed [expr {$side eq "west" && $y >= $band_middle && $y <= $band_top}]
    set wanted "west edge, northern half of the band"
  } elseif {[string match res_* $name]} {
    set passed [expr {$side eq "east" && $y >= $band_bottom && $y <= $band_top}]
    set wanted "east edge, on the band"
    set result_sum [expr {$result_sum + $y}]
    incr result_count
  } else {
    set passed [expr {$side eq "west" && $y >= $band_bottom && $y <= $band_middle}]
    set wanted "west edge, southern half of the band"
  }
  if {!$passed} {
    verdict pin_side 0 [format "%s at (%.2f, %.2f), wanted on the %s" $name $x $y $wanted]
    incr misplaced
  }
  if {[lsort -unique $layers] ni {Metal2 Metal3}} {
    verdict pin_layer 0 "$name on [lsort -unique $layers]"
  }
}
if {$result_count > 0} {
  set offset [expr {$result_sum / $result_count - $band_middle}]
  verdict result_center [expr {abs($offset) <= 0.05 * ($band_top - $band_bottom)}] \
    [format "result pins centered %.1f um from the band's center line" $offset]
}
if {$misplaced == 0} {
  verdict pin_side 1 [format "every pin on its side of the band from %.2f to %.2f um" $band_bottom $band_top]
}

# Routing layers
# Signals route on Metal2 to Metal5 (Metal1 inside cells), and TopMetal2 carries nothing.
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

# Scan
# Every register is a scan flip-flop on exactly one of eight chains from
# scan_in[k] to scan_out[k]. Chains 0 to 6 hold core_clk registers and chain 7
# axi_clk registers, and no chain ends on the first stage of a reset shift
# register.
set clock_of {}
foreach clock {core_clk axi_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict lappend clock_of [$inst getName] $clock
    }
  }
}
set plain 0
foreach name [dict keys $clock_of] {
  if {[[$block findInst $name] findITerm SCD] eq "NULL"} {
    incr plain
  }
}
verdict scan_cells [expr {$plain == 0}] "$plain of [dict size $clock_of] registers are no scan flip-flops"
# Pins that a net reaches directly or through buffers, and the ports it drives
proc reached {net pin} {
  set pins {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend pins $iterm
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] \
      || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
      lassign [reached [[$inst findITerm X] getNet] $pin] more_pins more_ports
      lappend pins {*}$more_pins
      lappend ports {*}$more_ports
    }
  }
  return [list $pins $ports]
}

set first_stages {}
foreach port {rst_n axi_rst_n} {
  foreach iterm [lindex [reached [[$block findBTerm $port] getNet] D] 0] {
    lappend first_stages [[$iterm getInst] getName]
  }
}
set enables [lindex [reached [[$block findBTerm scan_en] getNet] SCE] 0]
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "core_clk" : "axi_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set members {}
  set problem ""
  while {$problem eq "" && $net ne "NULL"} {
    lassign [reached $net SCD] next ports
    if {[lsearch $ports $scan_out] >= 0} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[$net getName] feeds [llength $next] scan inputs"
      break
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {$name in $chained} {
      set problem "$name is on a chain twice"
      break
    }
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $wanted} {
      set problem "$name is not clocked by $wanted alone"
    }
    if {[lsearch $enables [$inst findITerm SCE]] < 0} {
      set problem "$name has its scan enable off scan_en"
    }
    lappend members $name
    lappend chained $name
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem eq "" && $net eq "NULL"} {
    set problem "the chain breaks after [lindex $members end]"
  }
  if {$problem eq "" && [lindex $members end] in $first_stages} {
    set problem "it ends on [lindex $members end], the first stage of a reset shift register"
  }
  verdict scan_chain [expr {$problem eq "" && [llength $members] > 0}] \
    "chain $chain ($wanted): [llength $members] registers[expr {$problem eq "" ? "" : ", $problem"}]"
}
verdict scan_coverage [expr {[llength $chained] == [dict size $clock_of]}] \
  "[llength $chained] of [dict size $clock_of] registers on the chains"

# Fences
# The register file and each lane have their own exclusive fence that holds
# every one of their cells, lane 0 north of lane 1, both east of the register
# file, with channels of 10 um at least.
set units {register_file u_register_file lane_0 u_lane_0 lane_1 u_lane_1}
set fences {}
foreach {name unit} $units {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict fence 0 "no fence $name"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set fences $name $box
  set group [lindex [$region getGroups] 0]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set cells 0
  set outside 0
  foreach inst [$block getInsts] {
    set member [$inst getName]
    if {[string equal -length [string length $unit] $member $unit]
      && [string index $member [string length $unit]] in {. /}} {
      incr cells
      if {[$inst getGroup] ne $group} {
        incr outside
      }
    }
  }
  set density [expr {100 * $area / ([um [$box getDX]] * [um [$box getDY]])}]
  verdict fence [expr {[$region getRegionType] eq "EXCLUSIVE" && $cells > 0 && $outside == 0}] \
    [format "%s: %.1f x %.1f um, %.0f%% dense, %d of the %d cells of %s outside it" $name [um [$box getDX]] \
      [um [$box getDY]] $density $outside $cells $unit]
}
if {[dict size $fences] == 3} {
  set register_file [dict get $fences register_file]
  set lane_0 [dict get $fences lane_0]
  set lane_1 [dict get $fences lane_1]
  set channel [expr {10 * $dbu}]
  verdict fence_order [expr {[$lane_0 yMin] - [$lane_1 yMax] >= $channel
    && [$lane_0 xMin] - [$register_file xMax] >= $channel && [$lane_1 xMin] - [$register_file xMax] >= $channel}] \
    "lane 0 north of lane 1, both east of the register file"
}

if {$failures > 0} {
  error "$failures floorplan or scan rules failed"
}
puts "Floorplan and scan rules hold"
