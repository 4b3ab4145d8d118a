# Scan chains, stitched by placement after global placement.
#
# Synthesis and scan_replace leave every scan flop with SCE and SCD
# unconnected. Here each flop's SCE joins scan_en, and the flops are strung
# into eight chains: chains 0 to 6 hold every slot_clk flop (gated or free),
# chain 7 every reg_clk flop. Each chain runs from scan_in[i] through the SCD
# pins to scan_out[i], whose tie cell from the RTL is removed.
#
# Order: the slot_clk flops are cut into seven vertical stripes of equal
# count, west to east. Within a stripe the west half is walked north in rows
# of 20 um (alternating direction) and the east half south again, so that a
# chain starts and ends near the south edge, where its ports are. No chain
# ends on a synchroniser's first stage: such a flop is swapped with the flop
# before it.
#
# Refuses to run on a database whose scan pins are already connected, and
# stops on any flop whose clock it cannot trace to a port.

# ORFS sources hooks inside a procedure, so what the procedures below share
# is kept in the global namespace.
set ::block [ord::get_db_block]
set block $::block
set chains_slot 7
set ::row_pitch [ord::microns_to_dbu 20]

proc stitch_error {message} {
  error "scan_stitch: $message"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK SOURCE
# Follows a clock pin's net back through buffers, inverters and the root
# clock gates to a port.
proc clock_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::clock_source_cache($name)]} {
    return $::clock_source_cache($name)
  }
  set result ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "*dlclkp*" $master]} {
        set result [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
        set result [clock_source [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_source_cache($name) $result
  return $result
}

# FLOPS
set flops_slot {}
set flops_reg {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      stitch_error "[$inst getName]/$pin is already connected"
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    stitch_error "[$inst getName] has no CLK pin"
  }
  set source [clock_source [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  switch -- $source {
    slot_clk { lappend flops_slot [list $x $y $inst] }
    reg_clk  { lappend flops_reg [list $x $y $inst] }
    default  { stitch_error "clock of [$inst getName] traces to '$source'" }
  }
}

# ORDER
proc snake {flops direction} {
  # Rows of row_pitch; direction is 1 for northward, -1 for southward.
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $::row_pitch}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

proc order_stripe {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set ordered [snake [lrange $flops 0 [expr {$half - 1}]] 1]
  lappend ordered {*}[snake [lrange $flops $half end] -1]
  # No chain ends on a synchroniser's first stage.
  set last [lindex $ordered end]
  if {[string match "*first_stage*" [[lindex $last 2] getName]]} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }
  return [lmap flop $ordered {lindex $flop 2}]
}

set chains {}
set flops_slot [lsort -integer -index 0 $flops_slot]
set total [llength $flops_slot]
for {set chain 0} {$chain < $chains_slot} {incr chain} {
  set first [expr {$total * $chain / $chains_slot}]
  set last [expr {$total * ($chain + 1) / $chains_slot - 1}]
  lappend chains [order_stripe [lrange $flops_slot $first $last]]
}
lappend chains [order_stripe $flops_reg]

# CONNECT
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  stitch_error "scan_en has no net"
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {$q eq "NULL"} {
    stitch_error "[$inst getName] has no Q pin"
  }
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::scan_new_nets]"]
    $q connect $net
  }
  return $net
}

# SCAN ENABLE TREE
# Left to repair_design, the 17,000 SCE pins got one serial chain of about
# fifty buffers (run route1), 13 ns long. A tree by quadrant bisection is
# built instead: leaves of at most 24 pins, four children at every node.
set ::leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set ::node_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set ::scan_tree_count 0

proc tree_buffer {master loads} {
  # loads: {x y iterm} triples; returns the buffer's input pin and location
  set name "scan_en_tree_[incr ::scan_tree_count]"
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  set x 0
  set y 0
  foreach load $loads {
    lassign $load load_x load_y iterm
    incr x $load_x
    incr y $load_y
    $iterm connect $net
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $x $y $input]
}

proc split_half {loads axis} {
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
}

proc enable_tree {loads} {
  if {[llength $loads] <= 24} {
    return [tree_buffer $::leaf_master $loads]
  }
  set children {}
  foreach half [split_half $loads 0] {
    foreach quarter [split_half $half 1] {
      if {[llength $quarter] > 0} {
        lappend children [enable_tree $quarter]
      }
    }
  }
  return [tree_buffer $::node_master $children]
}

set ::scan_new_nets 0
set enable_loads {}
set index 0
foreach chain $chains {
  if {[llength $chain] < 2} {
    stitch_error "chain $index has [llength $chain] flops"
  }
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    stitch_error "scan ports of chain $index have no net"
  }
  # The RTL ties scan_out low; that tie cell goes.
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match "*conb*" [[$tie getMaster] getName]]} {
      stitch_error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set location [$inst getLocation]
    lappend enable_loads [list [lindex $location 0] [lindex $location 1] [$inst findITerm SCE]]
    set previous [q_net $inst]
  }
  # The last Q net joins the port's net, which keeps the port's name.
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $out_net
  }
  foreach bterm [$previous getBTerms] {
    stitch_error "the last flop of chain $index already drives port [$bterm getName]"
  }
  odb::dbNet_destroy $previous
  set last [lindex $chain end]
  puts [format "scan_stitch: chain %d, %d flops, first %s, last %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
  incr index
}
set root [enable_tree $enable_loads]
[lindex $root 2] connect $scan_en_net
puts "scan_stitch: scan_en drives [llength $enable_loads] SCE pins through $::scan_tree_count tree buffers"
puts "scan_stitch: [llength $flops_slot] slot_clk flops in $chains_slot chains, [llength $flops_reg] reg_clk flops in 1"
