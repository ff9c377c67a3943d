# Two fitters in a top from the LEF and Liberty views alone: placement and pin access, then timing at one corner

set stage $::env(ACCEPT_PAIR_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set misses {}

if {$stage eq "layout"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(ACCEPT_VIEWS)/hyacinth_cf.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::env(ACCEPT_VIEWS)/hyacinth_cf_slow.lib
  read_verilog $::env(ACCEPT_PAIR_NETLIST)
  link_design hyacinth_cf_pair
  source [file dirname [info script]]/accept_pair_floorplan.tcl
  if {[info exists ::env(ACCEPT_PAIR_DAMAGE)] && $::env(ACCEPT_PAIR_DAMAGE) ne ""} {
    source $::env(ACCEPT_PAIR_DAMAGE)
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Blocks placed legally
  # Each block must lie inside the core, on the manufacturing grid, and
  # clear of the other by the gap at least.
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hyacinth_cf"} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend misses "FAIL placement [$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend misses "FAIL placement [$inst getName] off the manufacturing grid"
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gap [expr {round($::env(ACCEPT_PAIR_GAP) * $dbu)}]
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name a_left a_bottom a_right a_top
      lassign $second other b_left b_bottom b_right b_top
      if {$name >= $other} {
        continue
      }
      set apart_x [expr {max($b_left - $a_right, $a_left - $b_right)}]
      set apart_y [expr {max($b_bottom - $a_top, $a_bottom - $b_top)}]
      if {max($apart_x, $apart_y) < $gap} {
        lappend misses [format "FAIL placement %s and %s are %.2f um apart, less than %.2f um" $name $other \
          [expr {max($apart_x, $apart_y) / double($dbu)}] [expr {$gap / double($dbu)}]]
      }
    }
  }
  puts "Blocks: [llength $boxes], die [expr {[[$block getDieArea] dx] / double($dbu)}] x \
    [expr {[[$block getDieArea] dy] / double($dbu)}] um"

  # Router and merger cells
  if {[catch {
    global_placement -skip_io -density 0.6
    detailed_placement
    check_placement -verbose
  } message]} {
    lappend misses "FAIL placement of the cells: $message"
  }

  # Every block pin connected and reached
  # Global routing must route every net, and pin access must find a point on
  # every pin of both blocks. The router reports the pins without one in its
  # log (#macroNoAp), which the make target reads.
  set_routing_layers -signal Metal2-Metal5
  if {[catch {global_route -congestion_iterations 30} message]} {
    lappend misses "FAIL routing $message"
  }
  if {[catch {pin_access} message]} {
    lappend misses "FAIL access $message"
  }
  set pins 0
  set connected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hyacinth_cf"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      incr pins
      if {[$iterm getNet] eq "NULL"} {
        lappend misses "FAIL connection [$inst getName]/[[$iterm getMTerm] getName] has no net"
        continue
      }
      incr connected
    }
  }
  puts "Block pins connected: $connected of $pins"
  puts "FIGURE pair_pins_connected $connected"
  write_db $::env(ACCEPT_PAIR_DATABASE)
} else {
  set corner $::env(ACCEPT_CORNER)
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $::env(ACCEPT_VIEWS)/hyacinth_cf_$corner.lib
  read_db $::env(ACCEPT_PAIR_DATABASE)

  # Top clocks
  # axi_clk is divided from clk, so both start at zero.
  create_clock -name core_clk -period 7.27 [get_ports clk]
  create_clock -name axi_clk -period 14.54 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement

  # Every arc of the model timed
  # ACCEPT_PAIR_ARCS lists each pin with the checks its model arcs give it:
  # setup and hold at inputs, clock-to-output at outputs.
  set timed 0
  set arcs 0
  set worst {}
  foreach inst [get_cells -filter "ref_name == hyacinth_cf" *] {
    set file [open $::env(ACCEPT_PAIR_ARCS)]
    foreach line [split [read $file] \n] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line pin_name check
      set pin [get_pins [get_full_name $inst]/$pin_name]
      incr arcs
      switch $check {
        setup { set paths [find_timing_paths -to $pin -path_delay max] }
        hold { set paths [find_timing_paths -to $pin -path_delay min] }
        output_max { set paths [find_timing_paths -through $pin -path_delay max] }
        output_min { set paths [find_timing_paths -through $pin -path_delay min] }
      }
      if {[llength $paths] == 0 || [[lindex $paths 0] is_unconstrained]} {
        lappend misses "FAIL untimed [get_full_name $pin] $check"
        continue
      }
      incr timed
      set slack [expr {[[lindex $paths 0] slack] * 1e9}]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
    close $file
  }
  puts "Corner $corner: $timed of $arcs block arcs timed"
  puts "FIGURE pair_${corner}_arcs_timed $timed"
  dict for {check slack} $worst {
    puts [format "  worst %s slack %.3f ns" $check $slack]
  }
}

foreach miss $misses {
  puts $miss
}
puts "accept_pair [expr {[llength $misses] ? "FAIL" : "PASS"}]"
