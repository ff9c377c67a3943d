# Series chains of the setup repair's rebuffer cells
# The setup repair's buffering move has built chains of up to 47
# sg13g2_buf_1 rebuffer cells on one solver path while its own timer read the
# path as nearly met; a fresh timing then read it 3.3 ns short. Without the
# move the repair left the tree stage at -0.79 ns, since some paths need a
# buffer. So each setup repair keeps the move, every group of connected
# rebuffer cells that holds a series chain of chain_limit cells or more is
# removed, the parasitics are estimated afresh, and a second repair sizes
# without buffering (sizing_moves).

set ::sizing_moves "unbuffer,sizedown,sizeup,swap,clone,split"
set ::chain_limit 6

# Rebuffer cell driving a rebuffer cell's input, or ""
proc rebuffer_driver {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

# Groups of rebuffer cells joined driver to load, each as {longest cells}
proc rebuffer_groups {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend cells $inst
    }
  }
  # series length ending at each cell, and the group's first cell
  set length [dict create]
  set head [dict create]
  foreach inst $cells {
    set n 1
    set current $inst
    while {[set driver [rebuffer_driver $current]] ne "" && $n <= [llength $cells]} {
      incr n
      set current $driver
    }
    dict set length $inst $n
    dict set head $inst $current
  }
  set groups [dict create]
  foreach inst $cells {
    set h [dict get $head $inst]
    dict lappend groups $h $inst
  }
  set result {}
  dict for {h members} $groups {
    set longest 0
    foreach inst $members {
      set longest [expr {max($longest, [dict get $length $inst])}]
    }
    lappend result [list $longest $members]
  }
  return $result
}

proc report_rebuffer_chains {} {
  set count 0
  set longest 0
  foreach group [rebuffer_groups] {
    incr count [llength [lindex $group 1]]
    set longest [expr {max($longest, [lindex $group 0])}]
  }
  puts "Rebuffer cells: $count, longest series chain: $longest"
  return $longest
}

# Remove every group whose series chain reaches chain_limit cells, and
# return the number of cells removed
proc remove_rebuffer_chains {} {
  set names {}
  set lengths {}
  foreach group [rebuffer_groups] {
    if {[lindex $group 0] >= $::chain_limit} {
      lappend lengths [lindex $group 0]
      foreach inst [lindex $group 1] {
        lappend names [$inst getName]
      }
    }
  }
  puts "Rebuffer chains of $::chain_limit cells or more: [llength $lengths] (series lengths [lsort -integer -decreasing $lengths]), [llength $names] cells removed"
  # remove_buffers without an argument strips every buffer, the clock tree's too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    estimate_parasitics -placement
  }
  report_rebuffer_chains
  return [llength $names]
}
