# Spare cells for metal-only changes, placed ahead of legalization

# ORFS sources hooks inside a procedure, and the procedures below share these.
global block db rows dense_boxes tie_net tie_count tie_loads tie_index prefix cluster_insts

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents
# Every cluster holds each kind, and clusters in the dense units get a second
# set of gates. The kinds and counts are derived in the design specification,
# section "Spare cells".
set cluster_kinds {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  ao21 sg13g2_a21o_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  dff sg13g2_sdfrbp_1 1
  gate sg13g2_slgcp_1 1
  tiehi sg13g2_tiehi 1
}
set dense_kinds {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  ao21 sg13g2_a21o_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
}
set tie_loads 8
set cluster_pitch 140.0
set row_fill 34.0

# Dense areas
# The register file, the lanes and the solver have fences, and the sequencer
# fills the gap between the accumulator and the solver.
set dense_boxes {}
foreach name {register_file lane_0 lane_1 solver} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "No fence $name to find the dense units by"
  }
  foreach box [$region getBoundaries] {
    lappend dense_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set accumulator [lindex [[$block findRegion accumulator] getBoundaries] 0]
set solver [lindex [[$block findRegion solver] getBoundaries] 0]
lappend dense_boxes [list [$accumulator xMax] [$accumulator yMin] [$solver xMin] [$accumulator yMax]]

proc in_dense {x y} {
  foreach box $::dense_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Row segments
# The rows are cut around the SRAMs, so a cluster must land on a segment that
# is long enough for its widest row.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set rows [lsort -integer -index 1 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_span [expr {round(($row_fill / 2 + 2) * $dbu)}]

# Grid of cluster centres
# A 140 um pitch leaves every point of the core within 99 um of a centre. A
# centre over an SRAM or its halo moves to the nearest point of a segment that
# can take a cluster, and a centre that lands within half a pitch of an
# earlier one is dropped.
set pitch [expr {round($cluster_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set centres {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    set best {}
    set best_distance inf
    foreach segment $rows {
      lassign $segment left bottom right top
      set low [expr {$left + $half_span}]
      set high [expr {$right - $half_span}]
      if {$high < $low} {
        continue
      }
      set near_x [expr {min(max($x, $low), $high)}]
      set near_y [expr {min(max($y, $bottom + 2 * $row_height), $top - 2 * $row_height)}]
      set distance [expr {hypot($near_x - $x, $near_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $near_x [expr {($bottom + $top) / 2}]]
      }
    }
    if {$best eq {}} {
      continue
    }
    set keep 1
    foreach centre $centres {
      if {hypot([lindex $centre 0] - [lindex $best 0], [lindex $centre 1] - [lindex $best 1]) < $pitch / 2} {
        set keep 0
        break
      }
    }
    if {$keep} {
      lappend centres $best
    }
  }
}

# Segment of a row that holds a span
proc row_segment {y left right} {
  foreach segment $::rows {
    lassign $segment low_x low_y high_x high_y row
    if {$y >= $low_y && $y < $high_y && $left >= $low_x && $right <= $high_x} {
      return $segment
    }
  }
  return {}
}

proc make_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "No master $master_name for the spare cells"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc tie_input {term} {
  if {$::tie_net eq "" || $::tie_count == $::tie_loads} {
    set tie [make_inst [format "%s_tielo_%d" $::prefix $::tie_index] sg13g2_tielo]
    set ::tie_net [odb::dbNet_create $::block [format "%s_tie_%d" $::prefix $::tie_index]]
    [$tie findITerm L_LO] connect $::tie_net
    lappend ::cluster_insts $tie
    incr ::tie_index
    set ::tie_count 0
  }
  $term connect $::tie_net
  incr ::tie_count
}

# Clusters
# Each cluster's cells go into whole rows centred on the cluster, widest first,
# on sites of the row, and are placed FIRM so that legalization moves the
# logic around them. Every input is tied low, so a spare's output is a
# constant that drives nothing. Spare flip-flops are held in reset with their
# clock low, and they join no scan chain.
set spare_insts {}
set cluster_index 0
set dense_count 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%03d" $cluster_index]
  set kinds $cluster_kinds
  if {[in_dense $centre_x $centre_y]} {
    lappend kinds {*}$dense_kinds
    incr dense_count
  }
  set cluster_insts {}
  set tie_net ""
  set tie_count 0
  set tie_index 0
  set numbers [dict create]
  foreach {kind master_name count} $kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set inst [make_inst [format "%s_%s_%d" $prefix $kind $number] $master_name]
      lappend cluster_insts $inst
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          tie_input $term
        }
      }
    }
  }

  # Rows outward from the centre: 0, +1, -1, +2, -2 and so on
  set widths {}
  foreach inst $cluster_insts {
    lappend widths [list [[$inst getMaster] getWidth] $inst]
  }
  set widths [lsort -integer -decreasing -index 0 $widths]
  set centre_row [expr {int(floor(double($centre_y - [$core yMin]) / $row_height))}]
  set offsets {0 1 -1 2 -2 3 -3 4 -4}
  set fill [expr {round($row_fill * $dbu)}]
  set placed 0
  set pending $widths
  foreach offset $offsets {
    if {[llength $pending] == 0} {
      break
    }
    set row_y [expr {[$core yMin] + ($centre_row + $offset) * $row_height}]
    set left [expr {$centre_x - $fill / 2}]
    set segment [row_segment $row_y $left [expr {$left + $fill}]]
    if {$segment eq {}} {
      continue
    }
    set row [lindex $segment 4]
    set origin [lindex $segment 0]
    set x [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
    set end [expr {$x + $fill}]
    set rest {}
    foreach entry $pending {
      lassign $entry width inst
      if {$x + $width > $end} {
        lappend rest $entry
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr placed
    }
    set pending $rest
  }
  if {[llength $pending]} {
    error "Spare cluster $prefix at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) um left [llength $pending] cells unplaced"
  }
  lappend spare_insts {*}$cluster_insts
  incr cluster_index
}

# Supplies and protection from repair
# The spare flip-flops stay free of dont_touch, because the tree builder stops
# on a dont_touch register (ODB-0370). Their inputs are tied and they have no
# timing path, so repair never picks them.
foreach inst $spare_insts {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $term connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $term connect [$block findNet VSS]
    }
  }
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spare cells: %d clusters (%d dense), %d cells, %.0f um2" $cluster_index $dense_count \
  [llength $spare_insts] $spare_area]
