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

# The repair names its cells rebuffer<N> inside the module of the net it
# buffers, so the flat name ends in that
proc is_rebuffer {inst} {
  return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

# Rebuffer cell driving a rebuffer cell's input, or ""
proc rebuffer_driver {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [is_rebuffer [$other getInst]]} {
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
    if {[is_rebuffer $inst]} {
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
  puts "Rebuffer chains of $::chain_limit cells or more: [llength $lengths] (series lengths [lsort -integer -decreasing $lengths]), [llength $names] cells"
  if {[llength $names] == 0} {
    return 0
  }
  # remove_buffers strips every buffer, the clock tree's too, when its
  # argument is empty or matches nothing, and it reads a name as a pattern,
  # where the brackets of g_multiplier[1] are a character class. So it gets
  # instances found by exact name, and must remove exactly those.
  set instances {}
  foreach name $names {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || $instance eq ""} {
      error "rebuffer cell $name not found by its name"
    }
    lappend instances $instance
  }
  set before [buffer_count]
  remove_buffers {*}$instances
  set removed [expr {$before - [buffer_count]}]
  if {$removed != [llength $instances]} {
    error "remove_buffers took $removed buffers for [llength $instances] rebuffer cells"
  }
  estimate_parasitics -placement
  report_rebuffer_chains
  return $removed
}

proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
