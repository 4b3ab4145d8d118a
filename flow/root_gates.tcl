# ROOT GATES
# place_root_gates puts the five root-level clock gates side by side two rows
# under the slot_clk pin, so that the trunk up to them is a few microns of
# met3 and met4, and returns them in name order. The caller legalises or
# holds them.
proc place_root_gates {} {
  set block [ord::get_db_block]

  # ROWS UNDER THE CLOCK PIN
  set clock_port [$block findBTerm slot_clk]
  if {$clock_port eq "NULL" || [llength [$clock_port getBPins]] == 0} {
    error "root_gates: the slot_clk pin is not placed"
  }
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  if {[llength $rows] < 4} {
    error "root_gates: no rows under the slot_clk pin"
  }

  # GATES
  set gates_by_name {}
  foreach inst [$block getInsts] {
    if {[string match "u_gate_*u_cell" [$inst getName]]
        && [string match "*sdlclkp*" [[$inst getMaster] getName]]} {
      dict set gates_by_name [$inst getName] $inst
    }
  }
  set gates [lmap name [lsort [dict keys $gates_by_name]] {dict get $gates_by_name $name}]
  if {[llength $gates] != 5} {
    error "root_gates: found [llength $gates] root gates, expected 5"
  }

  set gate_row [lindex $rows 2 1]
  set gap [expr {2 * [[$gate_row getSite] getWidth]}]
  set total_width [expr {-$gap}]
  foreach gate $gates {
    incr total_width [expr {[[$gate getMaster] getWidth] + $gap}]
  }
  set site_width [[$gate_row getSite] getWidth]
  set row_x [lindex [$gate_row getOrigin] 0]
  set x [expr {$row_x + (($pin_x - $total_width / 2 - $row_x) / $site_width) * $site_width}]
  set gate_y [[$gate_row getBBox] yMin]
  foreach gate $gates {
    $gate setPlacementStatus PLACED
    $gate setOrient [$gate_row getOrient]
    $gate setLocation $x $gate_y
    incr x [expr {[[$gate getMaster] getWidth] + $gap}]
  }
  return $gates
}
