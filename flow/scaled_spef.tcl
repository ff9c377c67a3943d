# Extracted parasitics at the sign-off corners
# Extraction gives nominal capacitance, with the kit's via resistance
# (flow/set_rc.tcl). Sign-off scales that capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, so each corner reads a copy of the SPEF
# with its capacitance unit scaled the same way.
proc read_scaled_spef {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled "[file rootname $spef]_$corner.spef"
    set in [open $spef]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $factor PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
  }
}
