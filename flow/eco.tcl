# Repair after detailed routing, on extracted parasitics. Reads the router's
# result as DEF (flow/eco_export.tcl) with this checkout's SRAM views and
# writes 5_2_route.odb, which the stock fill step takes.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_route_drt.def
read_guides $::env(RESULTS_DIR)/5_2_route_drt.guide
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(PPMRX_SDC)
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PADDING_TCL)
set block [ord::get_db_block]

proc report_state {label} {
  set report $::env(REPORTS_DIR)/eco_electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set violations [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "eco $label: $violations slew and capacitance violations"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# The kit's extraction rules by corner, maximum for slow and minimum for
# fast, as sign-off extracts. The platform's single rule set read 292 slew
# and capacitance misses on run route3b where sign-off read 1,790.
set rcx_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc extract {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract
report_state before

# Every cell that stays unchanged is locked, so that legalisation moves only
# new and resized cells. The diodes count as new, since repair_antennas
# places them without the masters' padding.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ANTENNAS
# Diodes go in first, on the router's own wires, and are routed with the
# repair below in one pass of the detailed router.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log
repair_antennas -ratio_margin 10

# TIMING AND ELECTRICAL REPAIR
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are removed and routed
# again.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation] || $name in $changed}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# SRAM PIN ACCESS
# Wires to the SRAMs' met4 edge pins were laid to the access points of the
# kit's pin shapes. The views now place those points inside the macro, so
# every such net is routed again.
set access_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met4"} {
          dict set access_nets [$net getName] $net
        }
      }
    }
  }
}
dict for {name net} $access_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $access_nets] nets on SRAM met4 pins routed again"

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
# The layers come from set_routing_layers in PRE_GLOBAL_ROUTE_TCL, sourced
# above; this detailed_route refuses -bottom_routing_layer (DRT-0509).
set route_args [list -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt {*}$route_args

# One more round where rerouted nets broke the antenna rule again.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_antenna_drc.rpt {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log
}

# RESULT
extract
report_state after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
