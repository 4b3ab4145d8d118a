# Supply pins of the ECO's database. The routing session of flow/eco.tcl
# builds its database from DEF, which keeps the supply wiring but neither
# the cells' supply pins nor the global connection rules, and run11's final
# database had 1,510,996 supply pins on no net (sign-off's grid check). The
# rules of flow/pdn.tcl are set again and stay in the database, so that the
# stock final step's global_connect ties the fill cells too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SUPPLY_INPUT) 5_1_grt.sdc

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# UNCONNECTED SUPPLY PINS
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "supply: $open supply pins on no net"
if {$open > 0} {
  error "supply: $open supply pins on no net"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
