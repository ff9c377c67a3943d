# Second fitter moved 100 um into the first, which the top's placement check must fail

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set blocks [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "hyacinth_cf" ? [$inst getName] : [continue]}
}]]
set first [[ord::get_db_block] findInst [lindex $blocks 0]]
lassign [$first getOrigin] x y
set top [expr {[[$first getBBox] yMax] / double($dbu)}]
[[ord::get_db_block] findInst [lindex $blocks 1]] setPlacementStatus PLACED
place_inst -name [lindex $blocks 1] -origin [list [expr {$x / double($dbu)}] [expr {$top - 100.8}]] \
  -orientation R0 -status FIRM
