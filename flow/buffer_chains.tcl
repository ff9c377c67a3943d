# Series chains of the setup repair's rebuffer cells
# The setup repair's buffering move has built chains of up to 47 sg13g2_buf_1
# cells on one path while its own timer read the path as nearly met, and a
# fresh timing then read it 3.3 ns short. The flow leaves that move out
# (SETUP_MOVE_SEQUENCE); this report counts what remains, so a stage's log
# shows whether any chain came back.
proc report_rebuffer_chains {} {
  set rebuffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend rebuffers $inst
    }
  }
  # length of the series run ending at each rebuffer cell
  set longest 0
  foreach inst $rebuffers {
    set length 1
    set current $inst
    while {$length <= [llength $rebuffers]} {
      set driver ""
      foreach term [$current getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
      }
      if {$driver eq "" || ![string match rebuffer* [$driver getName]]} {
        break
      }
      incr length
      set current $driver
    }
    set longest [expr {max($longest, $length)}]
  }
  puts "Rebuffer cells: [llength $rebuffers], longest series chain: $longest"
  return $longest
}
