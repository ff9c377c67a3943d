# Clock insertion delay and skew at every flip-flop and SRAM clock pin, at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Limits in ns
set limits [dict create insertion 2.7 skew 0.6 balance 0.3]
foreach {name value} $::env(CLOCK_LIMITS) {
  if {![dict exists $limits $name]} {
    error "CLOCK_LIMITS names $name, not one of [dict keys $limits]"
  }
  dict set limits $name $value
}

set failures 0
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# SRAM clock pins
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
  }
}
if {[llength $sram_pins] != 6} {
  error "[llength $sram_pins] SRAM clock pins found, 6 expected"
}

# Clock sinks
# Flip-flops of each clock, found from the clock itself, plus every SRAM on
# core_clk. Clock gates are no sinks, but the flip-flops behind them are.
set sram_names [lmap pin $sram_pins { get_full_name $pin }]
set sinks [dict create]
foreach clock {core_clk axi_clk} {
  set flops {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $sram_names} {
      lappend flops $pin
    }
  }
  dict set sinks $clock flops $flops
  dict set sinks $clock srams [expr {$clock eq "core_clk" ? $sram_pins : {}}]
}

# Flip-flops on neither clock
# A clock pin that the tree left unconnected drops out of both lists above.
set clocked [dict create]
foreach clock {core_clk axi_clk} {
  foreach pin [dict get $sinks $clock flops] {
    dict set clocked [get_full_name $pin] 1
  }
}
# Spare flip-flops have their clock tied low until a metal-only change uses one.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $sram_names || [dict exists $clocked $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spare_flops
  } else {
    lappend unclocked $name
  }
}

# Insertion delay
# The late rising arrival at each sink, from the clock port, with the
# constraints' driving cell and derates.
puts "Corner $corner, parasitics $parasitics"
puts [format "%-9s %6s %6s %8s %8s %8s %8s %10s" clock flops srams "min ns" "mean ns" "max ns" "skew ns" "SRAM max"]
set means [dict create]
foreach clock {core_clk axi_clk} {
  set arrivals {}
  set sram_arrivals {}
  set missing 0
  foreach kind {flops srams} {
    foreach pin [dict get $sinks $clock $kind] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr missing
        puts "  no $clock arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals $arrival
      if {$kind eq "srams"} {
        lappend sram_arrivals $arrival
      }
    }
  }
  set count [llength $arrivals]
  if {$count == 0} {
    verdict 0 "$clock reaches none of its sinks"
    continue
  }

  set sorted [lsort -real $arrivals]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set skew [expr {$maximum - $minimum}]
  set sram_maximum [expr {[llength $sram_arrivals] ? [format %.3f [tcl::mathfunc::max {*}$sram_arrivals]] : "-"}]
  dict set means $clock $mean
  puts [format "%-9s %6d %6d %8.3f %8.3f %8.3f %8.3f %10s" $clock [llength [dict get $sinks $clock flops]] \
    [llength [dict get $sinks $clock srams]] $minimum $mean $maximum $skew $sram_maximum]
  puts "FIGURE clock_${clock}_${corner}_insertion_max_ns [format %.3f $maximum]"
  puts "FIGURE clock_${clock}_${corner}_skew_ns [format %.3f $skew]"

  verdict [expr {$missing == 0}] "$clock reaches $count sinks, $missing without an arrival"
  verdict [expr {$maximum <= [dict get $limits insertion]}] \
    [format "%s insertion %.3f ns, limit %.3f" $clock $maximum [dict get $limits insertion]]
  verdict [expr {$skew <= [dict get $limits skew]}] \
    [format "%s skew %.3f ns, limit %.3f" $clock $skew [dict get $limits skew]]
}

verdict [expr {[llength $unclocked] == 0}] "[llength $unclocked] flip-flops on neither clock ($spare_flops unused spares left out)"
foreach name [lrange $unclocked 0 4] {
  puts "  $name"
}

# Balance between the trees
# The chip balances both clocks at the pins, so the axi_clk tree must match the
# core tree's mean insertion delay.
if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  puts "FIGURE clock_${corner}_axi_minus_core_mean_ns [format %.3f $offset]"
  verdict [expr {abs($offset) <= [dict get $limits balance]}] \
    [format "axi_clk mean insertion %+.3f ns from core_clk, limit %.3f" $offset [dict get $limits balance]]
} else {
  verdict 0 "mean insertion of both clocks"
}

puts "clock_report [expr {$failures == 0 ? "PASS" : "FAIL"}]"
