# SRAM wrapper registers to their macro pins
# The wrappers' address, data, enable and output registers are moved right
# beside the macro pin they drive or take, in the 40 um strip between the
# macro's halo and the band's fences, so that A_DOUT reaches its register by
# wire alone and the enables come from a flop next to the pin. Global
# placement left them up to 0.5 mm away, and A_MEN of r-t SRAM 0 broke its
# slew limit in run 015. Buffers between a register and the pin move too.
#
# The scan chains are stitched before this, so a register's Q can also feed the
# scan input of an unrelated flop. Scan pins are skipped, or that flop follows
# the pin: in run 018 the A_DOUT[19] register of geometry SRAM 2 was pulled
# 200 um away to the A_BM[1] pin, and its net broke the pin's 64 fF limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20.0
set strip 40.0
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set core [$block getCoreArea]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {round([$box yMin] - ($halo + $strip / 2) * $dbu)}]
  } else {
    set y [expr {round([$box yMax] + ($halo + $strip / 2) * $dbu)}]
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [[$pin getBBox] xMin]
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach term [$net getITerms] {
          set inst [$term getInst]
          set master [$inst getMaster]
          if {$inst eq $macro || [$master isBlock] || [$inst isFixed]} {
            continue
          }
          if {[[$term getMTerm] getName] in {SCD SCE}} {
            continue
          }
          if {[$master isSequential]} {
            $inst setLocation $x $y
            incr moved
            continue
          }
          set inputs 0
          foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs == 1} {
            $inst setLocation $x $y
            incr moved
            foreach other [$inst getITerms] {
              if {$other ne $term && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
}
puts "SRAM wrapper registers and buffers moved to their pins: $moved"
estimate_parasitics -placement

# Setup repair at placement
# The stock flow repairs setup only after the clock tree. Repairing here, with
# placement parasitics and ideal clocks, lets detailed placement legalize the
# resized cells and gives the placed timing that the RTL is judged by.
#
# The flow's constraints leave scan_en and test_mode free, which times the
# scan enable tree and the reset bypass at the functional period. Setup is
# repaired with both held low, as sign-off times the functional mode, and the
# hold on them is lifted again afterwards.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 60
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 60 -sequence $::sizing_moves
}
unset_case_analysis [get_ports {scan_en test_mode}]
