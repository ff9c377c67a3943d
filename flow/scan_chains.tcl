# Scan chains, stitched by location after the first placement

set block [ord::get_db_block]

# Registers by clock
# Chains 0 to 6 take the core_clk registers and chain 7 the axi_clk registers,
# so that no chain mixes clocks and none needs a lockup latch.
set domains {}
foreach clock {core_clk axi_clk} {
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) is no scan flip-flop"
    }
    lappend registers $inst
  }
  dict set domains $clock $registers
}
set core_registers [dict get $domains core_clk]
set axi_registers [dict get $domains axi_clk]
foreach inst $core_registers {
  if {$inst in $axi_registers} {
    error "[$inst getName] is clocked by both clocks"
  }
}

# First stages of the reset shift registers
# These sample rst_n and axi_rst_n, which are asynchronous, and must never
# drive a scan output.
set first_stages {}
foreach port {rst_n axi_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [$iterm getInst]
    }
  }
}

# Chain order
# Each chain is a horizontal stripe of registers. It runs east along the
# stripe's lower half and back west along its upper half, so that it starts and
# ends near the scan pins on the west edge.
proc stripe_order {registers} {
  set by_y [lsort -real -index 2 [lmap inst $registers { list $inst {*}[$inst getLocation] }]]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $outward $back] { lindex $entry 0 }]
}

set core_by_y [lmap entry [lsort -real -index 2 [lmap inst $core_registers { list $inst {*}[$inst getLocation] }]] {
  lindex $entry 0
}]
set chains {}
set core_chain_count 7
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * [llength $core_by_y] / $core_chain_count}]
  set last [expr {($chain + 1) * [llength $core_by_y] / $core_chain_count - 1}]
  lappend chains [stripe_order [lrange $core_by_y $first $last]]
}
lappend chains [stripe_order $axi_registers]

# Stitching
# The scan outputs are tied low in the RTL. Each is moved from its tie cell to
# the last register of its chain.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set registers [lindex $chains $chain]
  if {[lindex $registers end] in $first_stages} {
    set registers [concat [lrange $registers 0 end-2] [lindex $registers end] [lindex $registers end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $registers {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts [format "Scan chain %d: %d registers, %s to %s" $chain [llength $registers] \
    [[lindex $registers 0] getName] [[lindex $registers end] getName]]
}
