# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(PPMRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SINKS
set block [ord::get_db_block]
set ::ppmrx_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet {*/u_macro/clk0 */u_macro/clk1}]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match "*dlclkp*" [[[$iterm getInst] getMaster] getName]]} {
    dict set ::ppmrx_sinks $iterm $pin
  }
}

proc is_clock_cell {inst} {
  regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal|dlclkp|sdlclkp)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sinks_below {iterm} {
  if {[dict exists $::ppmrx_sinks $iterm]} {
    return [list $iterm]
  }
  set inst [$iterm getInst]
  set net [output_net $inst]
  if {![is_clock_cell $inst] || $net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[sinks_below $load]
    }
  }
  return $found
}

proc branch_mean {loads} {
  set total 0.0
  set count 0
  foreach load $loads {
    foreach sink [sinks_below $load] {
      set total [expr {$total + [get_property [dict get $::ppmrx_sinks $sink] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ROOT GATES
set gates {}
foreach inst [$block getInsts] {
  if {[string match "u_gate_*u_cell" [$inst getName]]} {
    lappend gates $inst
  }
}

# BUILDER DELAY CHAINS
# The tree builder pads early branches with delaybuf chains sized from its
# own latency model, which in a stock tree left the small subtrees up to
# 0.8 ns later than the decoder. The chains are taken out here and rebuilt
# below from the propagated latency at the slow corner.
set chain {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[/.])delaybuf_\d+_} [$inst getName]]} {
    lappend chain [get_cells [$inst getName]]
  }
}
# The guard is needed because remove_buffers with no argument strips every
# buffer, the clock tree included.
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
puts "post_cts: removed [llength $chain] builder delay buffers"

# CLOCK ENTRY
# The SDC drives every input through a buf_4, slot_clk included, and the
# tree builder puts its first buffer at the centre of the sinks, not at the
# pin. A clkbuf_16 beside the pin keeps the port net short. It is added
# only now because the builder skips a net that a clock buffer already
# drives (CTS-0105), which left the free registers without a tree.
set clock_port [$block findBTerm slot_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set gate_y [tcl::mathfunc::max {*}[lmap gate $gates {lindex [$gate getLocation] 1}]]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                  [expr {[ord::dbu_to_microns $gate_y] + 5.44}]] \
  -buffer_name slot_clk_entry
set entry [[lindex [[$clock_port getNet] getITerms] 0] getInst]

# ROOT GATES ON THE ENTRY BUFFER
# The builder serves the five gates and the free registers with one root
# tree whose first buffer sits at their centre, 0.5 to 1 mm from the pin,
# so the clock left the pin and came back (about 1.7 ns at ss in run cts1).
# The gates, which sit under the pin, are moved onto the entry buffer's
# net, and root-tree buffers left without loads are removed.
set entry_net [output_net $entry]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne $entry_net} {
    $clock_pin disconnect
    $clock_pin connect $entry_net
  }
}
set removed_root 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_clock_cell $inst] || [string match "*dlclkp*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_root
  }
}
puts "post_cts: root gates on the entry buffer, $removed_root idle root buffers removed"

# TRUNKS
# The builder leaves the net from a root gate (or the entry buffer) to the
# first buffer of its subtree unbuffered, and that net runs up to 2 mm from
# the north edge. It gets a clkbuf_16 at the driver and one every 500 um
# towards its loads, skipping points over a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc over_macro {x y boxes} {
  set margin [ord::microns_to_dbu 15]
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

set trunk_buffers 0
foreach driver [concat [list $entry] $gates] {
  set net [output_net $driver]
  set loads {}
  set load_x 0
  set load_y 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
      set location [[$load getInst] getLocation]
      incr load_x [lindex $location 0]
      incr load_y [lindex $location 1]
    }
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  lassign [$driver getLocation] driver_x driver_y
  set length [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  if {$length < 200} {
    continue
  }
  set pins [lmap load $loads {get_pins [$load getName]}]
  set count [expr {int(ceil($length / 500.0))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$driver_x + ($load_x - $driver_x) * $index / $count}]
    set y [expr {$driver_y + ($load_y - $driver_y) * $index / $count}]
    if {[over_macro $x $y $macro_boxes]} {
      continue
    }
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_trunk
    incr trunk_buffers
  }
}
puts "post_cts: $trunk_buffers trunk buffers"
estimate_parasitics -placement

# BRANCHES
# Inside a gated subtree the branches are the buffers that drive leaf
# buffers, and the loads of the gate's output where it has more than one.
# At the root they are the five gates and each root-tree net that drives
# free registers.

proc is_tree_buffer {inst} {
  expr {[is_clock_cell $inst] && ![string match "*dlclkp*" [[$inst getMaster] getName]]
        && [output_net $inst] ne "NULL"}
}

proc drives_sinks {inst} {
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal] && [dict exists $::ppmrx_sinks $load]} {
      return 1
    }
  }
  return 0
}

proc leaf_parents {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![is_tree_buffer $inst]} {
        continue
      }
      set leaves 0
      foreach child [[output_net $inst] getITerms] {
        set child_inst [$child getInst]
        if {[$child isInputSignal] && [is_tree_buffer $child_inst] && [drives_sinks $child_inst]} {
          set leaves 1
        }
      }
      if {$leaves} {
        lappend found [list $load]
      }
      lappend pending [output_net $inst]
    }
  }
  return $found
}

set parent_groups {}
set inner_groups {}
foreach gate $gates {
  set parents [leaf_parents [output_net $gate]]
  if {[llength $parents] > 1} {
    lappend parent_groups $parents
  }
  set branches {}
  foreach load [[output_net $gate] getITerms] {
    if {[$load isInputSignal] && [llength [sinks_below $load]] > 0} {
      lappend branches [list $load]
    }
  }
  if {[llength $branches] > 1} {
    lappend inner_groups $branches
  }
}

set root_branches [lmap gate $gates {list [$gate findITerm CLK]}]
set pending [list [[$block findBTerm slot_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set free {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    } elseif {[dict exists $::ppmrx_sinks $load]} {
      lappend free $load
    } elseif {[is_tree_buffer $inst]} {
      lappend pending [output_net $inst]
    }
  }
  if {[llength $free] > 0} {
    lappend root_branches $free
  }
}

# PADDING
# Each early branch gets a chain of clkbuf_4 in front of its loads, placed
# at their centre. The first buffer measures the step, and the chain then
# grows by whole steps that stay under the latest branch, since a chain
# that overshoots cannot be taken back.
proc pad_branch {loads count} {
  set pins {}
  set x 0
  set y 0
  foreach load $loads {
    if {[dict exists $::ppmrx_sinks $load]} {
      lappend pins [dict get $::ppmrx_sinks $load]
    } else {
      lappend pins [get_pins [$load getName]]
    }
    set location [[$load getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
                     [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location $location -buffer_name clock_pad
  }
}

proc balance {branches} {
  set means [lmap loads $branches {branch_mean $loads}]
  set target [tcl::mathfunc::max {*}$means]
  set steps [lrepeat [llength $branches] 0.0]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set counts {}
    foreach mean $means step $steps {
      set short [expr {$target - $mean}]
      if {$step <= 0.0} {
        lappend counts [expr {$short > 0.1 ? 1 : 0}]
      } else {
        lappend counts [expr {max(0, int(floor($short / $step)))}]
      }
    }
    if {[tcl::mathfunc::max {*}$counts] == 0} {
      break
    }
    foreach loads $branches count $counts {
      if {$count > 0} {
        pad_branch $loads $count
        incr added $count
      }
    }
    estimate_parasitics -placement
    set updated [lmap loads $branches {branch_mean $loads}]
    set steps [lmap old $means new $updated count $counts step $steps {
      expr {$count > 0 ? max(0.08, ($new - $old) / $count) : $step}
    }]
    set means $updated
  }
  puts [format "post_cts: %d pad buffers, branch means %s ns, target %.3f ns" $added \
    [join [lmap mean $means {format %.3f $mean}] " "] $target]
}

foreach branches [concat $parent_groups $inner_groups] {
  balance $branches
}
balance $root_branches

report_clock_latency -clock slot_clk -digits 3
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
