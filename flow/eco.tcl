# One round of repair after detailed routing, on extracted parasitics.
# Reads the routed database ECO_INPUT (the router's in the first round, the
# previous round's after that), repairs it, and writes the result as DEF and
# guides for flow/eco_route.tcl, which routes it again. A round that finds
# nothing to change writes 5_2_eco_clean instead, and the rounds end.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set round $::env(ECO_ROUND)
# The platform's barred cells (DONT_USE_CELLS), which every stock step bars
# itself, are barred here too. Without this the first round of run route25
# sized the buffer place24290 up to sky130_fd_sc_hd__probec_p_8, whose
# output pin lies on met4 and met5, above the routing layers; the routing
# session's guide step then stopped on that net with signal 6 (vector index
# out of range in GuideProcessor::genGuides). Runs eco19 and route21 ended
# with the same stop; their nets were not traced.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PPMRX_SDC)
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PADDING_TCL)
set block [ord::get_db_block]

# FIXED TRUNK
# The clock trunk's nets and paths are FIXED (flow/trunk_preroute.py). The
# antenna repair rebuilds from guides the wire of any net not typed ROUTED
# and stops on the trunk (ANT-0016 on clk_csr, run eco19), so the nets are
# typed ROUTED while this session works. The router writes back the wiring
# of every net not typed FIXED as ROUTED, and later routing then moved the
# trunk onto met1 and met2 again (eco19: 294.2 um). So the type is set back
# before the DEF is written, and flow/eco_route.tcl reads the list.
set ::fixed_nets {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
    lappend ::fixed_nets [$net getName]
  }
}
puts "eco: [llength $::fixed_nets] nets with FIXED wiring typed ROUTED"

proc report_state {label} {
  set report $::env(REPORTS_DIR)/eco_electrical_${label}_$::round.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set violations [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "eco round $::round $label: $violations slew and capacitance violations"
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

# A database that the routing session wrote from DEF is flat: its instance
# and net names hold the hierarchy's slashes, which the SPEF reader takes
# for dividers (STA-1648 and STA-1650 on 2,000 instances in run eco8). Its
# SPEF is therefore read with the divider '|', as sign-off writes its own.
# A driver that the SPEF does not annotate is timed without its wire, so
# the round stops on any driver without parasitics that has a load. A
# driver with no load, such as a flip-flop's unused inverted output, has no
# wire to annotate: the hierarchical router's database of run eco8 gave
# 10,799 unannotated drivers at the slow corner. Each listed driver is
# looked up in the database, and a name that is not found stops the round.
proc loaded_unannotated {annotation} {
  set block [ord::get_db_block]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation match count listing partial]} {
    error "eco: report_parasitic_annotation gave no counts"
  }
  set pins [regexp -all -inline {\S+} $listing]
  if {[llength $pins] != $count} {
    error "eco: $count unannotated drivers counted but [llength $pins] listed"
  }
  set loaded {}
  foreach pin $pins {
    # The timer escapes a slash inside a flat name; the database keeps the
    # escapes before brackets (u_clock_control/buffer_hold\[0\]$_DFF_PN0_).
    set name [string map {\\/ /} $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: unannotated driver $name not found"
      }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: unannotated driver $name not found"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco: unannotated driver $name not found"
      }
      set net [$iterm getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  puts "eco round $::round: $count unannotated drivers, [llength $loaded] of them with a load; $partial partially unannotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    error "eco: drivers with a load lack parasitics: [lrange $loaded 0 9]"
  }
}

proc extract {} {
  set flat [expr {[llength [[ord::get_db_block] getModInsts]] == 0}]
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $spef
    if {$flat} {
      exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $spef
      if {[exec sed -n {1,20{/^\*DIVIDER/p}} $spef] ne "*DIVIDER |"} {
        error "eco: no divider line in $spef"
      }
      sta::set_path_divider |
      read_spef -corner $corner $spef
      sta::set_path_divider /
    } else {
      read_spef -corner $corner $spef
    }
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    loaded_unannotated $annotation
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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before_$round.log]
puts "eco round $round: $antenna_nets antenna nets"
repair_antennas -ratio_margin 10 -diode_only

# Global routing follows every change from here on, so that the new nets
# get guides (run12's second round found 81 clock pads unrouted when the
# pads went in before this).
global_route -start_incremental

# CLOCK
# Pads bring every leaf within 0.5 ns of the latest sink, 0.1 ns under the
# skew limit. A pad goes in front of the leaf (clkbuf_2, about 0.2 ns at ss),
# or behind it (clkbuf_16, about 0.15 ns) where the leaf's input net is
# pre-routed, since a new pin on that net costs it its fixed wire. Every pad
# adds insertion delay to a branch that is not the latest, so the band is no
# tighter than the limit needs.
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock 0.5 0.2 sky130_fd_sc_hd__clkbuf_2 0.15 sky130_fd_sc_hd__clkbuf_16

# DRIVERS ON EXTRACTED WIRES
# repair_design times nets on its own estimates, where run11's misses did
# not show: the same 28 slew and capacitance misses stood before its first
# and second rounds. Each driver of a missing pin is sized up here on the
# extraction. test_mode is held constant in the flow's SDC, so no port
# buffer went in, and the port drove the reset logic over 1.94 ns of slew;
# a net driven straight from a port gets a buf_16 beside the port.
# The smallest size of the same function with at least twice the drive,
# else the largest there is.
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc larger_master {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] match base size]} {
    return ""
  }
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[barred [$candidate getName]]} {
        continue
      }
      if {[regexp "^${base}_(\\d+)\$" [$candidate getName] match other] && $other > $size} {
        dict set sizes $other $candidate
      }
    }
  }
  if {[dict size $sizes] == 0} {
    return ""
  }
  set ordered [lsort -integer [dict keys $sizes]]
  foreach other $ordered {
    if {$other >= 2 * $size} {
      return [dict get $sizes $other]
    }
  }
  return [dict get $sizes [lindex $ordered end]]
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# LONG CLOCK NETS
# A clock net that misses slew behind the largest driver is one long wire
# from a branch inverter to a single clock buffer, the pad that the tree
# step put at the next branch (route18: clock_net_20, 1,640.7 um, 0.776 ns
# at ss). That buffer is moved to the middle of the way, where it repeats
# the wire. Diodes on the net are removed with the long wire that they
# served, and the next round's antenna check sees the new wires. A net with
# several loads gets a copy of its driver beside it, which takes the half
# of the loads (diodes included) farther from it. A clkbuf_16 repeater
# there instead made its sinks 0.28 ns later than any other (run eco19's
# second attempt), and the clock balance then padded 744 leaves.
proc clock_free_point {x y} {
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

proc split_clock_net {net} {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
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
  if {[llength $loads] == 0} {
    return 0
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($driver_x + $x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $y / [llength $loads]) / 2}]
  lassign [clock_free_point $x $y] x y
  set load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {__clkbuf_} [[$load getMaster] getName]]} {
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    lappend ::eco_moved [$load getName]
    puts "eco round $::round: [$load getName] moved to the middle of [$net getName], [llength $diodes] diodes removed"
  } else {
    clone_clock_driver $net $driver [concat $loads [lmap diode $diodes {$diode findITerm DIODE}]]
  }
  return 1
}

proc half_distance {half x y} {
  set total 0
  foreach point $half {
    incr total [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
  }
  expr {double($total) / max(1, [llength $half])}
}

proc clone_clock_driver {net driver loads} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] driver_x driver_y
  set points [lmap load $loads {
    set box [$load getBBox]
    list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set middle [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$middle - 1}]]
  set second [lrange $sorted $middle end]
  set far [expr {[half_distance $first $driver_x $driver_y] > [half_distance $second $driver_x $driver_y]
                 ? $first : $second}]
  set suffix 1
  while {[$block findInst [$driver getName]_copy$suffix] ne "NULL" || [$block findNet [$net getName]_copy$suffix] ne "NULL"} {
    incr suffix
  }
  set name [$driver getName]_copy$suffix
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $driver_x $driver_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$net getName]_copy$suffix]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach point $far {
    set load [lindex $point 0]
    $load disconnect
    $load connect $copy_net
  }
  # The driver's own wire still reaches the loads that it gave away.
  lappend ::eco_moved [$driver getName]
  puts "eco round $::round: $name drives [llength $far] of the [llength $loads] loads of [$net getName]"
}

# LONG SIGNAL NETS
# A larger driver does not mend the delay of a long wire itself. Run
# route26's third round sized up the buffer wire3, which drove one decoder
# register 731 um away over a wire with 39 antenna diodes, from 1.03 ns of
# slew at ss to 0.793 ns, still over the 0.75 ns limit, and sign-off failed
# its electrical check on that net. A signal net that misses slew or
# capacitance, with at most four loads that lie on average 400 um or more
# from its driver, therefore gets a repeater halfway between the two (outside the
# SRAMs' margin) that takes all of its loads, and is not sized. The diodes
# on the net are removed with the long wire that they served; the routing
# session's antenna passes see the new wires. The repeater is kept from
# the setup repair's buffer removal while this round's repairs run.
set ::repeat_distance [ord::microns_to_dbu 400]
set ::repeat_loads 4
set ::repeat_master sky130_fd_sc_hd__buf_8
set ::repeaters {}

proc repeat_signal_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set box [[$net getFirstOutput] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  if {[llength $loads] == 0 || [llength $loads] > $::repeat_loads || [llength [$net getBTerms]] > 0} {
    return 0
  }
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
  if {$distance < $::repeat_distance} {
    return 0
  }
  lassign [clock_free_point [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]] x y
  set suffix 1
  while {[$block findInst eco_repeater_${::round}_$suffix] ne "NULL"
         || [$block findNet eco_repeater_net_${::round}_$suffix] ne "NULL"} {
    incr suffix
  }
  set master [[ord::get_db] findMaster $::repeat_master]
  if {$master eq "NULL"} {
    error "eco: no master $::repeat_master"
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  set repeater [odb::dbInst_create $block $master eco_repeater_${::round}_$suffix]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set repeated [odb::dbNet_create $block eco_repeater_net_${::round}_$suffix]
  foreach load $loads {
    $load disconnect
    $load connect $repeated
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeated
  lappend ::repeaters [$repeater getName]
  puts "eco round $::round: [$repeater getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) repeats [$net getName] from [$driver getName] to [llength $loads] loads [ord::dbu_to_microns $distance] um away, [llength $diodes] diodes removed"
  return 1
}

proc drive_up {report} {
  set stream [open $report]
  set pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [read $stream]]
  close $stream
  set drivers [dict create]
  set unfound {}
  foreach {match name} $pins {
    set pin [find_pin $name]
    if {$pin eq ""} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend unfound $name
        continue
      }
      set net [$bterm getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    dict set drivers [$net getName] $net
  }
  set sized 0
  set buffered 0
  set split 0
  set repeated 0
  dict for {name net} $drivers {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [[ord::get_db_block] getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_16 -buffer_name port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr buffered
      continue
    }
    if {[$net getSigType] ne "CLOCK" && [repeat_signal_net $net]} {
      incr repeated
      continue
    }
    set inst [$driver getInst]
    set master [larger_master [$inst getMaster]]
    if {$master eq ""} {
      puts "eco round $::round: no larger cell for [$inst getName] ([[$inst getMaster] getName])"
      if {[$net getSigType] eq "CLOCK" && [split_clock_net $net]} {
        incr split
      }
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    incr sized
  }
  puts "eco round $::round: [dict size $drivers] nets with slew or capacitance misses, $sized drivers sized up, $buffered port buffers, $split clock nets split, $repeated signal nets repeated"
  if {[llength $unfound] > 0} {
    puts "eco round $::round: [llength $unfound] violating pins not found by name: [lrange $unfound 0 4]"
  }
}

set ::eco_moved {}
drive_up $::env(REPORTS_DIR)/eco_electrical_before_$round.rpt
if {[llength $::repeaters] > 0} {
  set_dont_touch [get_cells $::repeaters]
}

# TIMING AND ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20 -verbose
# The resizer's rebuffering builds its trees from the incremental global
# routes, and stops when a net's routes miss some of its pins (RSZ-0074 on
# u_decoder/decode_pair in run route25's third round). The repair then runs
# again without rebuffering; rounds 1 and 2 of route25 inserted no buffer.
if {[catch {repair_timing -setup -setup_margin 0.1 -verbose} message]} {
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "eco round $round: setup repair stopped ($message); again without rebuffering"
  repair_timing -setup -setup_margin 0.1 -skip_buffering -verbose
}
skew_captures 0.2 0.1 sky130_fd_sc_hd__clkbuf_2
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[llength $::repeaters] > 0} {
  unset_dont_touch [get_cells $::repeaters]
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && $name ni $::eco_moved} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
puts "eco round $round: [llength $changed] new or resized cells"
# New diodes get one site of padding on each side, so that legalisation
# moves them out of a padded neighbour's padding: repair_antennas puts them
# beside the pin, and run route12 ended with 5 diodes inside flip-flop
# padding (DPL-0011), since the locked flip-flops do not move.
set new_diodes {}
foreach name $changed {
  if {[string match "*__diode_*" [[[$block findInst $name] getMaster] getName]]} {
    lappend new_diodes $name
  }
}
if {[llength $new_diodes] > 0} {
  set_placement_padding -instances [get_cells $new_diodes] -left 1 -right 1
}
puts "eco round $round: [llength $new_diodes] new diodes padded"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A padded cell whose neighbour stands within its padding is listed in the
# log (DPL-0011) and does not stop the round: run10's first round found 4
# flip-flops (whether the round moved them was not read). Legality is
# then checked again without the padding, and any overlap or off-row cell
# stops the round.
if {[catch {check_placement -verbose} message]} {
  puts "eco round $round: placement check with padding failed ($message); checking legality without padding"
  set_placement_padding -masters $padded_masters -left 0 -right 0
  if {[llength $new_diodes] > 0} {
    set_placement_padding -instances [get_cells $new_diodes] -left 0 -right 0
  }
  check_placement -verbose
  set_placement_padding -masters $padded_masters -left 1 -right 1
}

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
puts "eco round $round: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DIODE NAMES
# The antenna repair names a diode ANTENNA_<n>, counting on from the first
# free number, and stops when the next name is taken (a crash in run
# eco19's routing session after a diode was removed above). Each gap is
# filled with the highest-numbered diode.
proc close_diode_gaps {block} {
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match number]} {
      dict set diodes $number $inst
    }
  }
  set numbers [lsort -integer [dict keys $diodes]]
  set renamed 0
  set index 1
  while {[llength $numbers] > 0 && $index < [lindex $numbers end]} {
    if {![dict exists $diodes $index]} {
      set last [lindex $numbers end]
      set numbers [lrange $numbers 0 end-1]
      [dict get $diodes $last] rename ANTENNA_$index
      dict set diodes $index [dict get $diodes $last]
      dict unset diodes $last
      incr renamed
    }
    incr index
  }
  puts "eco round $::round: [dict size $diodes] diodes, $renamed renamed into gaps"
}
close_diode_gaps $block

# RESULT
# The detailed router misreads the wiring that it stored once the database
# is read back in a new session (DRT-1010 on 83 nets of run route7, then a
# million violations in its first pass). The same wiring read from DEF
# routes on, but the timer of such a session lost the parasitics of 2,000
# instances, so the repairs above run here and the routing from DEF.
if {[llength $changed] == 0 && [dict size $rerouted] == 0} {
  puts "eco round $round: nothing to change"
  close [open $::env(RESULTS_DIR)/5_2_eco_clean w]
} else {
  # A trunk net whose wire the round removed is routed again as any net.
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
  puts "eco round $round: [llength $kept] of [llength $::fixed_nets] FIXED nets kept"
  write_def $::env(RESULTS_DIR)/5_2_eco.def
  write_guides $::env(RESULTS_DIR)/5_2_eco.guide
}
