# Antenna repair after the ECO's last round, on the routed database
# ECO_INPUT. A net that still breaks the antenna rule after the rounds'
# diode passes and their move off met1 gets a repeater beside its loads,
# so that the long wire ends at the repeater's input and only a short one
# reaches the gate. Run route28's first round left
# u_decoder/u_extrinsic/u_bank3/net34590, 810 um from a buf_16 to one SRAM
# pin (csb1), with 55 diodes and its met1 moved to met3: met3 side-area
# ratio 19,585 against 12,163. The result goes out as DEF and guides for
# flow/eco_route.tcl, as in an ECO round. With no such net the stage writes
# 5_2_eco_antenna_clean and changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set round antenna
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PADDING_TCL)
set block [ord::get_db_block]

# The clock trunk's FIXED nets are typed ROUTED while the session works and
# FIXED again before the DEF is written, as in flow/eco.tcl.
set ::fixed_nets {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
    lappend ::fixed_nets [$net getName]
  }
}

set report $::env(REPORTS_DIR)/eco_antennas_before_antenna.log
set count [check_antennas -report_file $report]
set names {}
if {$count > 0} {
  set stream [open $report]
  foreach {match name} [regexp -all -inline -line {^Net: (\S+)} [read $stream]] {
    lappend names $name
  }
  close $stream
  if {[llength $names] == 0} {
    error "eco antenna: check_antennas gave $count but the report lists no net"
  }
}
puts "eco antenna: [llength $names] antenna nets: [lrange $names 0 9]"
if {[llength $names] == 0} {
  close [open $::env(RESULTS_DIR)/5_2_eco_antenna_clean w]
  exit
}

global_route -start_incremental

# A point outside every macro's outline and an 8 um margin round it, within
# the core (the same rule as flow/eco.tcl's clock_free_point).
proc free_point {x y} {
  set margin [ord::microns_to_dbu 8]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 20])}] \
       [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 5])}]
}

# The repeater stands REPEAT_REACH from the loads' centre towards the
# driver, then outside the macros' margin. It takes every load; the net's
# diodes go with the old wire, and the routing session's antenna passes
# see the new wires.
set ::repeat_reach [ord::microns_to_dbu 30]
set ::repeat_loads 4
set ::repeat_master sky130_fd_sc_hd__buf_8
set repeated {}
set left {}
foreach name $names {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [llength $loads] == 0 || [llength $loads] > $::repeat_loads} {
    lappend left $name
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $::repeat_reach} {
    set x [expr {$x + ($driver_x - $x) * $::repeat_reach / $distance}]
    set y [expr {$y + ($driver_y - $y) * $::repeat_reach / $distance}]
  }
  lassign [free_point $x $y] x y
  set suffix 1
  while {[$block findInst eco_antenna_repeater_$suffix] ne "NULL"
         || [$block findNet eco_antenna_net_$suffix] ne "NULL"} {
    incr suffix
  }
  set master [[ord::get_db] findMaster $::repeat_master]
  if {$master eq "NULL"} {
    error "eco antenna: no master $::repeat_master"
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  set repeater [odb::dbInst_create $block $master eco_antenna_repeater_$suffix]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco_antenna_net_$suffix]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $new_net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend repeated [$repeater getName]
  puts "eco antenna: [$repeater getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) takes the [llength $loads] loads of $name, [ord::dbu_to_microns $distance] um from [[$driver getInst] getName]; [llength $diodes] diodes removed"
}
if {[llength $left] > 0} {
  puts "eco antenna: [llength $left] nets without a repeater (not a signal net with 1 to $::repeat_loads loads and a driver): [lrange $left 0 9]"
}
if {[llength $repeated] == 0} {
  error "eco antenna: no net could take a repeater"
}

# Legalisation moves only the repeaters: every other placed cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $repeated && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A padded neighbour within a cell's padding does not stop the stage, as
# in flow/eco.tcl; legality is then checked again without the padding.
if {[catch {check_placement -verbose} message]} {
  puts "eco antenna: placement check with padding failed ($message); checking legality without padding"
  set_placement_padding -masters $padded_masters -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters $padded_masters -left 1 -right 1
}
foreach name $repeated {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "eco antenna: $name legalised at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt

# Diode names: the antenna repair counts on from the first free number
# ANTENNA_<n> and stops on a taken name, so each gap left by the removed
# diodes is filled with the highest-numbered diode (as in flow/eco.tcl).
set diodes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match number]} {
    dict set diodes $number $inst
  }
}
set numbers [lsort -integer [dict keys $diodes]]
set index 1
while {[llength $numbers] > 0 && $index < [lindex $numbers end]} {
  if {![dict exists $diodes $index]} {
    set last [lindex $numbers end]
    set numbers [lrange $numbers 0 end-1]
    [dict get $diodes $last] rename ANTENNA_$index
    dict set diodes $index [dict get $diodes $last]
    dict unset diodes $last
  }
  incr index
}

set kept {}
foreach name $::fixed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend kept $name
  }
}
set stream [open $::env(RESULTS_DIR)/5_2_eco_fixed_nets.txt w]
puts $stream [join $kept \n]
close $stream
puts "eco antenna: [llength $kept] of [llength $::fixed_nets] FIXED nets kept"
write_def $::env(RESULTS_DIR)/5_2_eco.def
write_guides $::env(RESULTS_DIR)/5_2_eco.guide
