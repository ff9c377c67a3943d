# Utilization of one database: standard cells and macros over the core area

read_db $::env(UTILIZATION_DATABASE)
set block [ord::get_db_block]
set limit [expr {double($::env(UTILIZATION_LIMIT))}]

# Instance areas
# Filler cells go in after routing and would count the core as full, so they
# are left out. Tap, antenna, tie and spare cells count as standard cells.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set filler_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr filler_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
if {$core_area <= 0} {
  puts "utilization FAIL: [file tail $::env(UTILIZATION_DATABASE)] has no core area"
  exit
}

set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Database %s, core %.2f x %.2f um" [file tail $::env(UTILIZATION_DATABASE)] \
  [$block dbuToMicrons [$core dx]] [$block dbuToMicrons [$core dy]]]
puts [format "%-15s %8s %12s" kind count "area mm2"]
puts [format "%-15s %8d %12.4f" "standard cells" $cell_count [expr {$cell_area / $square_um / 1e6}]]
puts [format "%-15s %8d %12.4f" macros $macro_count [expr {$macro_area / $square_um / 1e6}]]
puts [format "%-15s %8d %12.4f" "of which spares" $spare_count [expr {$spare_area / $square_um / 1e6}]]
puts [format "%-15s %8d %12s" fillers $filler_count "-"]
puts [format "%-15s %8s %12.4f" core "" [expr {$core_area / $square_um / 1e6}]]
puts "FIGURE utilization_pct [format %.1f $utilization]"
puts [format "utilization %.1f%%, limit %.1f%%" $utilization $limit]
puts "utilization [expr {$utilization <= $limit ? "PASS" : "FAIL"}]"
