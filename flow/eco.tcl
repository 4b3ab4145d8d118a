# Repair after detailed routing, on extracted parasitics. Reads the router's
# database, repairs it, and writes the result as DEF and guides for
# flow/eco_route.tcl, which routes it again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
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
# repair below in one pass of the detailed router. Jumpers are left out:
# the router stopped on 76 nets whose wires they had split (DRT-1010).
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log
repair_antennas -ratio_margin 10 -diode_only

# TIMING AND ELECTRICAL REPAIR
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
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

# RESULT
# The detailed router misreads the wiring that it stored once the database
# is read back in a new session (DRT-1010 on 83 nets of run route7, then a
# million violations in its first pass). The same wiring read from DEF
# routes on, but the timer of such a session lost the parasitics of 2,000
# instances, so the repairs above run here and the routing from DEF.
write_def $::env(RESULTS_DIR)/5_2_eco.def
write_guides $::env(RESULTS_DIR)/5_2_eco.guide
