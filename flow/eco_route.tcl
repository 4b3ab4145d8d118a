# Routing of one ECO round, from the DEF and guides of flow/eco.tcl with
# this checkout's SRAM views. Writes ECO_OUTPUT, which the next round reads;
# the last one goes to the stock fill step as 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_eco_segments.def
read_guides $::env(RESULTS_DIR)/5_2_eco.guide
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PADDING_TCL)
set block [ord::get_db_block]

# DETAILED ROUTING
# This router misreads some of the wires that the DEF reader stores,
# pairing points on either side of a via (DRT-1010), and stops on a routed
# net that it must repair at a pin without an access point (DRT-1231, on
# two cell pins of run route7). It names every such net or pin before it
# stops, so those nets lose their wires and are routed from their guides,
# and the router starts again. On route8's ECO it stopped four times, on
# 74, 22, 6 and 4 nets, mostly long reset nets with staircase met1 wires.
# The layers come from set_routing_layers in PRE_GLOBAL_ROUTE_TCL; this
# detailed_route refuses -bottom_routing_layer (DRT-0509).
proc drop_wire {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc remember {name} {
  set stream [open $::env(RESULTS_DIR)/5_2_eco_dropped.txt a]
  puts $stream $name
  close $stream
}

proc route {block report} {
  set command [list detailed_route -no_pin_access -output_drc $report -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    if {![catch {tee -variable route_log $command} message]} {
      return
    }
    set dropped 0
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
      drop_wire $block $name
      remember $name
      incr dropped
    }
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      drop_wire $block [[$iterm getNet] getName]
      remember [[$iterm getNet] getName]
      incr dropped
    }
    puts "eco: routing attempt $attempt stopped; $dropped nets lose their wires"
    if {$dropped == 0} {
      error $message
    }
  }
  error "eco: the router stopped ten times"
}

# Nets misread by an earlier attempt on this DEF lose their wires at once.
set dropped_list $::env(RESULTS_DIR)/5_2_eco_dropped.txt
if {[file exists $dropped_list]} {
  set stream [open $dropped_list]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $names {
    drop_wire $block $name
  }
  puts "eco: [llength $names] nets misread by an earlier attempt lose their wires"
}

pin_access
route $block $::env(REPORTS_DIR)/5_2_eco_drc_$::env(ECO_ROUND).rpt

# ANTENNAS
# Rerouted nets can break the antenna rule again, so diodes go in and the
# router runs again, up to ECO_ANTENNA_ROUNDS times a round.
for {set pass 1} {$pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$::env(ECO_ROUND)_$pass.log]
  puts "eco round $::env(ECO_ROUND) antenna pass $pass: $antenna_nets antenna nets"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas -diode_only
  pin_access
  route $block $::env(REPORTS_DIR)/5_2_eco_antenna_drc_$::env(ECO_ROUND)_$pass.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final_$::env(ECO_ROUND).log

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
