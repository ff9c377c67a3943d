# Flow wire estimates against the sign-off extraction on one routed database
# Writes one row per signal net (estimated and extracted wire R and C, and the
# routed length on each layer) and the worst endpoints under both.

# The settings file names both corners, as the flow's stages load them, and
# only the slow one is timed here.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(RC_DATABASE)
set ::env(HYACINTH_CF_MODE) func
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

set scene [sta::find_scene slow]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getNumber] [$layer getName]
  }
}

proc record_nets {name} {
  upvar #0 $name values
  foreach net [get_nets -hierarchical *] {
    set full [get_full_name $net]
    set values($full) [list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $::scene max]]
  }
}

proc worst_endpoints {count} {
  set rows {}
  foreach path [sta::find_timing_paths -corner $::scene -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return $rows
}

# Flow estimate
source $::env(RC_SETTINGS)
estimate_parasitics -placement
record_nets estimated
set estimated_paths [worst_endpoints 100000]
puts "estimated: [llength $estimated_paths] endpoints"
puts "estimated: worst setup [format %.3f [lindex $estimated_paths 0 1]] ns"

# Sign-off extraction
read_spef -corner slow $::env(RC_SPEF)
record_nets extracted
set extracted_paths [worst_endpoints 400]
puts "extracted: worst setup [format %.3f [lindex $extracted_paths 0 1]] ns"

# Endpoints under both
set stream [open $::env(RC_OUT)/endpoints.csv w]
puts $stream "endpoint,estimated_slack_ns,extracted_slack_ns"
foreach row $extracted_paths {
  lassign $row pin slack
  set estimate [lindex [lsearch -exact -index 0 -inline $estimated_paths $pin] 1]
  if {$estimate eq ""} {
    set estimate none
  } else {
    set estimate [format %.4f $estimate]
  }
  puts $stream "$pin,$estimate,[format %.4f $slack]"
}
close $stream

# Nets with their routed length by layer
set stream [open $::env(RC_OUT)/nets.csv w]
puts $stream "net,type,fanout,estimated_res,estimated_cap,extracted_res,extracted_cap,[join [dict values $routing_layers] ,]"
foreach db_net [$block getNets] {
  set type [$db_net getSigType]
  set wire [$db_net getWire]
  if {$type ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  set name [$db_net getName]
  if {![info exists extracted($name)]} {
    continue
  }
  set lengths [drt::route_layer_lengths $wire]
  set row [list $name [string tolower $type] [expr {[$db_net getITermCount] - 1}]]
  lappend row {*}$estimated($name) {*}$extracted($name)
  dict for {number layer} $routing_layers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  puts $stream [join $row ,]
}
close $stream
puts "rows written to $::env(RC_OUT)"
