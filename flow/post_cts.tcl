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
# The gates, which sit under the pin, are moved onto the entry buffer's net.
set entry_net [output_net $entry]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne $entry_net} {
    $clock_pin disconnect
    $clock_pin connect $entry_net
  }
}

# TREES ABOVE THE LEAVES
# The builder grows a binary tree from the centre of each subtree's sinks,
# most levels with one buffer driving both halves. Below a 1.8 mm trunk the
# decoder took eight such levels of 0.4 to 0.5 ns at ss, 6 ns after its gate
# (run route3). Only the builder's leaf buffers are kept. Above them each
# gate's subtree, and the free registers under the entry buffer, is grown
# again from its driver by splitting the leaves into quarters, with the
# drivers of the quarters side by side at a branch point. Each driver then
# carries one wire, and the far corner of the decoder is four stages from
# its gate. Early branches are padded afterwards.
set ::ppmrx_block $block
set ::ppmrx_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set ::ppmrx_inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16]
set ::ppmrx_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::ppmrx_core [$block getCoreArea]
set ::ppmrx_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::ppmrx_macro_boxes [$inst getBBox]
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Points inside a macro and its 8 um margin go to the nearest edge of that margin.
proc free_point {x y} {
  set margin [ord::microns_to_dbu 8]
  foreach box $::ppmrx_macro_boxes {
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
  set core $::ppmrx_core
  list [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 20])}] \
       [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 5])}]
}

proc unique_name {prefix} {
  while {[$::ppmrx_block findInst "${prefix}_[incr ::ppmrx_count]"] ne "NULL"} {}
  return "${prefix}_$::ppmrx_count"
}

proc new_buffer {master prefix point} {
  lassign [free_point {*}$point] x y
  set inst [odb::dbInst_create $::ppmrx_block $master [unique_name $prefix]]
  incr ::ppmrx_added
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {driver} {
  set net [odb::dbNet_create $::ppmrx_block [unique_name clock_net]]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc is_dummy {inst} {
  set net [output_net $inst]
  expr {[is_clock_cell $inst] && ($net eq "NULL" || [llength [$net getITerms]] < 2)}
}

# A leaf drives sinks only, the builder's dummy loads aside, and the half
# perimeter around it and its sinks is at most twice the cluster diameter.
# The builder also hangs registers on its upper levels, and a clkbuf_16
# there, 400 um from its eight registers, gave them more than the 0.15 ns
# of clock slew allowed at typical.
proc is_leaf {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [$inst getLocation] x y
  set xs [list $x]
  set ys [list $y]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [is_dummy [$load getInst]]} {
      continue
    }
    if {![dict exists $::ppmrx_sinks $load]} {
      return 0
    }
    lassign [pin_point $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 1} {
    return 0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$span <= 2 * [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]}
}

# Leaf inputs and sinks without a leaf are collected, every other tree cell
# below the net is marked for removal. Root gates are left on their net.
proc strip {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[dict exists $::ppmrx_sinks $load]} {
      lappend ::ppmrx_bare $load
    } elseif {[string match "*dlclkp*" [[$inst getMaster] getName]] || ![is_clock_cell $inst]} {
      continue
    } elseif {[is_dummy $inst]} {
      lappend ::ppmrx_removed $inst
    } elseif {[is_leaf $inst]} {
      lappend ::ppmrx_leaves $load
      foreach child [[output_net $inst] getITerms] {
        if {![$child isOutputSignal] && [is_dummy [$child getInst]]} {
          lappend ::ppmrx_removed [$child getInst]
        }
      }
    } else {
      lappend ::ppmrx_removed $inst
      strip [output_net $inst]
    }
  }
}

proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    incr x [lindex $term 1]
    incr y [lindex $term 2]
  }
  list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
}

proc halves {terms} {
  set xs [lmap term $terms {lindex $term 1}]
  set ys [lmap term $terms {lindex $term 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $terms]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Rectilinear spanning tree over the points, a little longer than the
# Steiner tree that placement parasitics use.
proc tree_length {points} {
  set reached [list [lindex $points 0]]
  set pending [lrange $points 1 end]
  set total 0
  while {[llength $pending] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach point $pending {
      foreach other $reached {
        set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best_index $index
        }
      }
      incr index
    }
    incr total $best_distance
    lappend reached [lindex $pending $best_index]
    set pending [lreplace $pending $best_index $best_index]
  }
  return $total
}

# No driver sees more than about 0.4 pF with placement RC, which keeps the
# slew at ss under 0.6 ns. A driver serves its loads directly when there
# are at most twelve that 1,400 um of wire reaches. Otherwise it drives one
# inverter for each quarter of the loads (each load where there are fewer
# than four), or for each eighth where there are more than 96, which saves
# the decoder a level. These sit side by side at a branch point: where the
# paths towards their groups' centres part, or 1,200 um along the way to it
# (600 um for eight), so that every path is as short as the distance to
# its group.
proc serves_directly {point terms} {
  set points [concat [list $point] [lmap term $terms {lrange $term 1 2}]]
  expr {[llength $terms] <= 12 && [tree_length $points] <= [ord::microns_to_dbu 1400]}
}

# Branch drivers are inv_16, which at ss passes 1,200 um and three more
# branches in 0.48 ns against 0.64 ns for a buf_16. A driver that serves
# leaves is a buf_16 where the inverters above it are even in number, so
# that every register sees the rising edge of slot_clk.
proc new_driver {prefix point terms inversions} {
  set point [free_point {*}$point]
  if {[serves_directly $point $terms] && $inversions % 2 == 0} {
    return [new_buffer $::ppmrx_buffer_master $prefix $point]
  }
  return [new_buffer $::ppmrx_inverter_master $prefix $point]
}

proc grow {driver terms inversions} {
  set net [new_net $driver]
  set point [$driver getLocation]
  if {[serves_directly $point $terms]} {
    foreach term $terms {
      [lindex $term 0] connect $net
    }
    lappend ::ppmrx_last $driver
    return
  }
  incr inversions
  if {[llength $terms] < 4} {
    set groups [lmap term $terms {list $term}]
  } else {
    set groups [list $terms]
    foreach round [expr {[llength $terms] > 96 ? {1 2 3} : {1 2}}] {
      set groups [concat {*}[lmap group $groups {halves $group}]]
    }
  }
  lassign $point x y
  set centres [lmap group $groups {centre $group}]
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set branch_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set branch_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
  set reach [ord::microns_to_dbu [expr {[llength $groups] > 4 ? 600 : 1200}]]
  if {$distance > $reach} {
    set branch_x [expr {$x + round(double($branch_x - $x) * $reach / $distance)}]
    set branch_y [expr {$y + round(double($branch_y - $y) * $reach / $distance)}]
  }
  foreach group $groups {
    set child [new_driver clock_branch [list $branch_x $branch_y] $group $inversions]
    [$child findITerm A] connect $net
    grow $child $group $inversions
  }
}

# Sinks that the builder left without a leaf get leaves of their own: a
# clkbuf_16 for each SRAM clock pin, and one for each cluster of registers
# as large as the builder's.
proc bare_clusters {sinks} {
  set clusters {}
  set registers {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend clusters [list $sink]
    } else {
      lappend registers [list $sink {*}[pin_point $sink]]
    }
  }
  set registers [lsort -integer -index 1 $registers]
  set size $::env(CTS_CLUSTER_SIZE)
  set reach [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
  while {[llength $registers] > 0} {
    lassign [lindex $registers 0] first x y
    set members {}
    set rest {}
    foreach register $registers {
      if {[llength $members] < $size && [lindex $register 1] - $x <= $reach
          && abs([lindex $register 2] - $y) <= $reach / 2} {
        lappend members [lindex $register 0]
      } else {
        lappend rest $register
      }
    }
    lappend clusters $members
    set registers $rest
  }
  return $clusters
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set domains [concat [list $entry] $gates]
set ppmrx_branches [dict create]
set ::ppmrx_count 0
set ::ppmrx_added 0
foreach driver $domains {
  set ::ppmrx_leaves {}
  set ::ppmrx_bare {}
  set ::ppmrx_removed {}
  set net [output_net $driver]
  strip $net
  foreach load [concat $::ppmrx_leaves $::ppmrx_bare] {
    $load disconnect
  }
  set nets {}
  foreach inst [lsort -unique $::ppmrx_removed] {
    set output [output_net $inst]
    if {$output ne "NULL"} {
      lappend nets $output
    }
    odb::dbInst_destroy $inst
  }
  foreach output [lsort -unique $nets] {
    odb::dbNet_destroy $output
  }

  set terms {}
  foreach load $::ppmrx_leaves {
    lappend terms [list $load {*}[pin_point $load]]
  }
  set macro_leaves {}
  foreach cluster [bare_clusters $::ppmrx_bare] {
    set points [lmap sink $cluster {list $sink {*}[pin_point $sink]}]
    set leaf [new_buffer $::ppmrx_leaf_master clock_leaf [centre $points]]
    set leaf_net [new_net $leaf]
    foreach sink $cluster {
      $sink connect $leaf_net
    }
    set input [$leaf findITerm A]
    if {[[[[lindex $cluster 0] getInst] getMaster] isBlock]} {
      lappend macro_leaves $leaf
    } else {
      lappend terms [list $input {*}[pin_point $input]]
    }
  }

  # The SRAM clock pins sit on macro edges, away from the registers, and in
  # the quarters they would widen a branch by a level. Each of their leaves
  # is put beside the nearest register leaf once the tree stands, on the
  # same net, and drives the wire to its pin.
  if {[llength $terms] == 0} {
    set terms [lmap leaf $macro_leaves {list [$leaf findITerm A] {*}[pin_point [$leaf findITerm A]]}]
    set macro_leaves {}
  }
  if {[llength $terms] == 0} {
    continue
  }
  set ::ppmrx_last {}
  set first [new_driver clock_trunk [$driver getLocation] $terms 0]
  [$first findITerm A] connect $net
  grow $first $terms 0
  foreach leaf $macro_leaves {
    set neighbour [nearest $leaf [lmap term $terms {[lindex $term 0] getInst}]]
    $leaf setLocation {*}[$neighbour getLocation]
    [$leaf findITerm A] connect [[$neighbour findITerm A] getNet]
  }
  dict set ppmrx_branches $driver $::ppmrx_last
  puts [format "post_cts: %s, %d leaves, %d sinks without one, %d builder cells removed, %d last branches" \
    [$driver getName] [llength $::ppmrx_leaves] [llength $::ppmrx_bare] \
    [llength [lsort -unique $::ppmrx_removed]] [llength $::ppmrx_last]]
}
puts "post_cts: $::ppmrx_added tree cells"
estimate_parasitics -placement

# POLARITY
# A register behind an odd number of inverters would take the falling edge,
# half a period late.
set half_period [expr {[get_property [get_clocks slot_clk] period] / 2.0}]
foreach pin [all_registers -clock slot_clk -clock_pins] {
  if {[get_property $pin arrival_max_rise] > $half_period} {
    error "post_cts: [get_full_name $pin] is clocked through an odd number of inverters"
  }
}

# BRANCHES
# The branches are the last drivers of each tree, which serve the leaves.
# All are padded to the latest branch mean: first each subtree as a whole,
# in front of its gate (or of the first driver for the free registers), so
# that its latest branch meets the target, then each branch of it.

proc is_tree_buffer {inst} {
  expr {[is_clock_cell $inst] && ![string match "*dlclkp*" [[$inst getMaster] getName]]
        && [output_net $inst] ne "NULL"}
}

set root_loads [lmap gate $gates {$gate findITerm CLK}]
set root_drivers $gates
foreach load [$entry_net getITerms] {
  if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
    lappend root_loads $load
    lappend root_drivers $entry
  }
}

# PADDING
# Each early branch gets a chain of pads in front of its load, placed at it
# and legalised after every round, as the spread of eight pads under a gate
# added 0.1 ns. A chain that overshoots cannot be taken back, and the first
# pad's gain says little about the next: it also changes the delay of the
# cell that it drives. So a clkbuf_16 is tried first on every branch short
# of the target and taken out again where it overshoots. The second round
# adds one clkbuf_4 in front of it, which measures the step (0.21 ns at
# ss), and later rounds add whole steps that stay under the target.
proc load_driver {iterm} {
  [[$iterm getNet] getFirstOutput] getInst
}

proc pad_branch {load count cell} {
  set location [lmap value [[$load getInst] getLocation] {ord::dbu_to_microns $value}]
  set next $load
  if {[string match "*clock_pad*" [[load_driver $load] getName]]} {
    set next [[load_driver $load] findITerm A]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list [get_pins [$next getName]]] -buffer_cell $cell \
      -location $location -buffer_name clock_pad
    set next [[load_driver $next] findITerm A]
  }
}

proc unpad_branch {load} {
  set pad [[[$load getNet] getFirstOutput] getInst]
  set upstream [[$pad findITerm A] getNet]
  set downstream [$load getNet]
  $load disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $downstream
  $load connect $upstream
}

# The pad added last stands farthest up the chain in front of the load.
proc unpad_top {load} {
  set pad [load_driver $load]
  if {![string match "*clock_pad*" [$pad getName]]} {
    return 0
  }
  while {[string match "*clock_pad*" [[load_driver [$pad findITerm A]] getName]]} {
    set pad [load_driver [$pad findITerm A]]
  }
  set upstream [[$pad findITerm A] getNet]
  set downstream [output_net $pad]
  set loads [lmap iterm [$downstream getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $downstream
  return 1
}

# A branch is measured by the latest mean among the groups of loads under it.
proc branch_level {groups} {
  tcl::mathfunc::max {*}[lmap group $groups {branch_mean $group}]
}

proc balance {loads measures target} {
  set levels [lmap groups $measures {branch_level $groups}]
  set steps [lrepeat [llength $loads] 0.0]
  set settled [lrepeat [llength $loads] 0]
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    set counts [lmap level $levels step $steps done $settled {
      set short [expr {$target - $level}]
      if {$done} {
        expr {0}
      } elseif {$round == 0} {
        expr {$short > 0.1 ? 1 : 0}
      } elseif {$round == 1} {
        expr {$step > 0.0 && $short > 0.25 ? 1 : 0}
      } elseif {$step >= 0.1} {
        expr {max(0, int(floor($short / $step)))}
      } else {
        expr {0}
      }
    }]
    if {[tcl::mathfunc::max {*}$counts] == 0} {
      break
    }
    set cell [expr {$round == 0 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_4"}]
    foreach load $loads count $counts {
      if {$count > 0} {
        pad_branch $load $count $cell
        incr added $count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set updated [lmap groups $measures {branch_level $groups}]
    if {$round == 0} {
      set removed 0
      foreach load $loads count $counts new $updated {
        if {$count > 0 && $new > $target + 0.03} {
          unpad_branch $load
          incr removed
        }
      }
      if {$removed > 0} {
        incr added -$removed
        estimate_parasitics -placement
        set updated [lmap groups $measures {branch_level $groups}]
      }
    }
    # A later round that overshoots is taken back whole, and that branch
    # stays short of the target: the step measured in the second round
    # misjudged one subtree of run route25 by 0.11 ns, which no later pad
    # could mend.
    if {$round > 0} {
      set removed 0
      set index 0
      foreach load $loads count $counts new $updated {
        if {$count > 0 && $new > $target + 0.03} {
          for {set pad 0} {$pad < $count} {incr pad} {
            incr removed [unpad_top $load]
          }
          lset settled $index 1
        }
        incr index
      }
      if {$removed > 0} {
        incr added -$removed
        detailed_placement
        estimate_parasitics -placement
        set updated [lmap groups $measures {branch_level $groups}]
      }
    }
    set steps [lmap old $levels new $updated count $counts step $steps {
      expr {$count > 0 && $new > $old ? ($new - $old) / $count : $step}
    }]
    set levels $updated
  }
  puts [format "post_cts: %d pad buffers, %d branches from %.3f to %.3f ns, target %.3f ns" $added \
    [llength $loads] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $target]
}

set measures [lmap driver $root_drivers {
  lmap buffer [dict get $ppmrx_branches $driver] {list [$buffer findITerm A]}
}]
detailed_placement
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap groups $measures {branch_level $groups}]]
balance $root_loads $measures $target
set groups [concat {*}$measures]
balance [concat {*}$groups] [lmap group $groups {list $group}] $target

report_clock_latency -clock slot_clk -digits 3
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
