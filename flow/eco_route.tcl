# Routing of the ECO, from the DEF and guides of flow/eco.tcl with this
# checkout's SRAM views. Writes 5_2_route.odb, which the stock fill step
# takes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_eco.def
read_guides $::env(RESULTS_DIR)/5_2_eco.guide
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PADDING_TCL)
set block [ord::get_db_block]

# PINS WITHOUT ACCESS POINTS
# The router stops (DRT-1231) on a routed net that it must repair at a pin
# with no access point, which two cell pins of run route7 have. Those nets
# lose their wires and are routed from their guides.
pin_access
set no_access 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "eco: no access point at [$inst getName]/[[$iterm getMTerm] getName], net [$net getName]"
      incr no_access
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: $no_access cell pins without an access point"

# DETAILED ROUTING
# The layers come from set_routing_layers in PRE_GLOBAL_ROUTE_TCL; this
# detailed_route refuses -bottom_routing_layer (DRT-0509).
set route_args [list -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt {*}$route_args

# ANTENNAS
# One more round where rerouted nets broke the antenna rule again.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log] > 0} {
  repair_antennas -diode_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_antenna_drc.rpt {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
