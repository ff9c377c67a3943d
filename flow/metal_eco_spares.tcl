# Free spare cells nearest to a pin, cluster by cluster

read_db $::env(METAL_ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds $::env(METAL_ECO_KINDS)
set place $::env(METAL_ECO_PIN)

# The pin follows the last slash, since instance names hold slashes too.
set slash [string last / $place]
set inst [$block findInst [string range $place 0 [expr {$slash - 1}]]]
if {$slash < 1 || $inst eq "NULL"} {
  error "No instance for $place"
}
set term [$inst findITerm [string range $place [expr {$slash + 1}] end]]
if {$term eq "NULL"} {
  error "[$inst getName] has no pin [string range $place [expr {$slash + 1}] end]"
}
set box [$term getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set net [$term getNet]
puts [format "Pin %s at (%.2f, %.2f) um on net %s" $place [expr {$pin_x / double($dbu)}] \
  [expr {$pin_y / double($dbu)}] [expr {$net eq "NULL" ? "(none)" : [$net getName]}]]

# Free spares
# A spare is free while every input is on a spare tie net and no output is
# on a net.
set found [dict create]
foreach spare [$block getInsts] {
  if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$spare getName] -> cluster kind] || $kind ni $kinds} {
    continue
  }
  set free 1
  foreach pin [$spare getITerms] {
    set pin_net [$pin getNet]
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isOutputSignal] && $pin_net ne "NULL"} {
      set free 0
    }
    if {[$pin isInputSignal] && ($pin_net eq "NULL" || ![string match spare_*_tie_* [$pin_net getName]])} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set spare_box [$spare getBBox]
  set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $pin_x) + \
    abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $pin_y)}]
  dict lappend found $cluster [list $kind [$spare getName] $distance]
}

# Clusters with a free cell of every kind, nearest first by the first kind
set ranked {}
dict for {cluster spares} $found {
  set nearest {}
  foreach kind $kinds {
    set ofkind [lsearch -all -inline -index 0 $spares $kind]
    if {[llength $ofkind] == 0} {
      set nearest {}
      break
    }
    lappend nearest [lindex [lsort -integer -index 2 $ofkind] 0]
  }
  if {[llength $nearest]} {
    lappend ranked [list [lindex $nearest 0 2] $cluster $nearest]
  }
}
set ranked [lsort -integer -index 0 $ranked]
puts "Clusters with a free [join $kinds {, }], by Manhattan distance from the pin to the [lindex $kinds 0]"
foreach entry [lrange $ranked 0 4] {
  lassign $entry distance cluster nearest
  puts [format "%s %8.2f um: %s" $cluster [expr {$distance / double($dbu)}] \
    [join [lmap spare $nearest { format "%s (%.2f um)" [lindex $spare 1] [expr {[lindex $spare 2] / double($dbu)}] }] {, }]]
}
if {[llength $ranked] == 0} {
  error "No cluster has a free [join $kinds {, }]"
}
