source [file join [file dirname [info script]] padding.tcl]

# ROOT GATES
# Global placement held the root-level gates at the clock pin
# (flow/pre_global_place.tcl), on sites that the rows' tap cells may also
# take. They are released here so that legalisation moves them to free
# sites nearby; the tree step puts them back and holds them
# (flow/pre_cts.tcl).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_gate_*u_cell" [$inst getName]]
      && [string match "*sdlclkp*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 5} {
  error "pre_detail_place: found $released root gates, expected 5"
}
puts "pre_detail_place: released $released root gates"
