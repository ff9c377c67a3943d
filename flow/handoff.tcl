# Hand-off views of a routed design, one kind of view a session

set view $::env(HANDOFF_VIEW)
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Abstract
# Only the layout is needed, so no views are loaded.
if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/whole_layers.lef

  # Openings at the pins
  # The abstract obstructs every occupied layer over the whole block, its own
  # pins included, and a top router then finds no access to them. Each pin gets
  # an opening of its own shape grown by the layer's minimum spacing, since
  # anything the top draws that close to a pin must be on the pin's net.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set margin [$layer getSpacing]
        dict lappend openings [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }

  set file [open $out/whole_layers.lef]
  set whole [read $file]
  close $file
  if {![regexp {^(.*\n  OBS\n)(.*?)(\n  END\n.*)$} $whole -> head obstructions tail]} {
    error "No obstructions in the abstract"
  }

  # Each whole-layer rectangle is cut into vertical slabs at the openings'
  # edges, and the free spans of neighbouring slabs are joined again.
  set lines {}
  foreach {-> layer body} [regexp -all -inline {LAYER (\S+) ;((?:\s+RECT[^;]*;)*)} $obstructions] {
    lappend lines "    LAYER $layer ;"
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
      lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
      set edges [list $x0 $x1]
      set near {}
      foreach hole $holes {
        lassign $hole left bottom right top
        if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
          lappend edges [expr {max($left, $x0)}] [expr {min($right, $x1)}]
          lappend near $hole
        }
      }
      set edges [lsort -integer -unique $edges]
      set started {}
      foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
        set spans {}
        foreach hole $near {
          lassign $hole left bottom right top
          if {$left <= $xa && $right >= $xb} {
            lappend spans [list [expr {max($bottom, $y0)}] [expr {min($top, $y1)}]]
          }
        }
        set free {}
        set y $y0
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span bottom top
          if {$bottom > $y} {
            lappend free [list $y $bottom]
          }
          set y [expr {max($y, $top)}]
        }
        if {$y < $y1} {
          lappend free [list $y $y1]
        }
        dict for {span start} $started {
          if {$span ni $free} {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$start / double($dbu)}] \
              [expr {[lindex $span 0] / double($dbu)}] [expr {$xa / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
            dict unset started $span
          }
        }
        foreach span $free {
          if {![dict exists $started $span]} {
            dict set started $span $xa
          }
        }
      }
      dict for {span start} $started {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$start / double($dbu)}] \
          [expr {[lindex $span 0] / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
      }
    }
  }
  set file [open $out/hyacinth_cf.lef w]
  puts -nonewline $file "$head[join $lines \n]$tail"
  close $file
  file delete $out/whole_layers.lef
  exit
}

# Netlist
# write_verilog leaves out physical-only cells, and with them the antenna
# diodes, whose pins the extraction loads. Timed flat without them, the hit
# link's setup came out up to 44 ps better than in the layout at the slow
# corner. The diodes are therefore written as ordinary cells, and only the
# fillers, decaps and taps are left out.
if {$view eq "netlist"} {
  read_db $results/6_final.odb
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type eq "CORE_ANTENNACELL"} {
        $master setType CORE
      } elseif {[$master isFiller] || [string match "ENDCAP*" $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/hyacinth_cf.v
  exit
}

# Mode and corner
# A timing view is written with its own corner alone. With both loaded, the
# fast view would take the slow clock-to-output and hide hold misses at the top.
# The constraints of each mode are written as read at the slow corner. The
# timing views shift_slow and shift_fast model scan shift, the others func.
if {$view in {func shift}} {
  set mode $view
  set corner slow
} elseif {[regexp {^(shift_)?(slow|fast)(_outputs)?$} $view -> shift corner]} {
  set mode [expr {$shift eq "" ? "func" : "shift"}]
} else {
  error "HANDOFF_VIEW is $view, not a timing view (slow, fast, shift_slow or shift_fast, with or without\
    _outputs), func, shift, netlist or abstract"
}
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
}
set spef [expr {$corner eq "slow" ? $::env(HANDOFF_SLOW_SPEF) : $::env(HANDOFF_FAST_SPEF)}]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $results/6_final.odb

# Constraints of a mode
# They are read as sign-off reads them, after the parasitics and with the tree
# built, so that the port delays carry the same reference pins.
if {$view in {func shift}} {
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(HYACINTH_CF_MODE) $view
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/hyacinth_cf_$view.sdc
  exit
}

# Constraints for the timing view
# write_timing_model counts a port's driving cell into every arc (0.27 ns on
# clk at the slow corner in run 013), and OpenSTA has no command that removes
# one, since set_drive and set_input_transition leave it in place. We therefore
# ignore set_driving_cell while the SDC is read. The top times its own drivers.
proc set_driving_cell {args} {}
set ::env(HYACINTH_CF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)

# Loads of one point of the output tables
# They are set ahead of the parasitics. A load changed after the first timing
# was not always applied to an annotated net, so each point has its own session.
if {[string match *_outputs $view]} {
  set point $::env(HANDOFF_LOAD_POINT)
  set file [open $::env(HANDOFF_LOADS)]
  foreach line [split [read -nonewline $file] \n] {
    set_load [lindex $line [expr {$point + 1}]] [get_ports [lindex $line 0]]
  }
  close $file
}

# Drivers that the extraction misses are timed without wire load.
read_spef $spef
report_parasitic_annotation
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
if {![string match *_outputs $view]} {
  write_timing_model -library_name hyacinth_cf_$view $out/hyacinth_cf_$view.lib
  exit
}

# Output arrivals at one load point
# write_timing_model reads each output's table off its driving cell at the
# capacitance of the whole port net and leaves out the wire's resistance. A top
# reading the table at its own load was up to 653 ps early on run 013, and
# 14 ps early even with the port net added. These arrivals replace the tables.
# The model's other arcs carry no derate, so neither do these.
unset_timing_derate
set file [open $::env(HANDOFF_ARRIVALS) w]
foreach port [get_ports * -filter "direction == output"] {
  foreach transition {rise fall} {
    foreach side {max min} {
      set arrivals {}
      foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 100 \
          -endpoint_path_count 1] {
        lappend arrivals [expr {[$end data_arrival_time] * 1e9}]
      }
      if {$arrivals ne {}} {
        puts $file [format "%s %s %s %.5f %.5f" [get_full_name $port] $transition $side \
          [tcl::mathfunc::$side {*}$arrivals] [get_property $port slew_${side}_$transition]]
      }
    }
  }
}
close $file
