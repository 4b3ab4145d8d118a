# CLOCK BALANCE AFTER ROUTING
# The tree is balanced on placement parasitics (flow/post_cts.tcl), and the
# routed wires move the leaves apart. Each leaf whose earliest sink is more
# than the band before the latest sink of slot_clk gets clock buffers at
# it, in front of its input or, where that net is pre-routed, behind its
# output, as many as fit below the latest sink.
# Arrivals are the slow corner's, on the round's extraction.
proc clock_sinks {} {
  set sinks [get_pins -quiet {*/u_macro/clk0 */u_macro/clk1}]
  foreach pin [all_registers -clock slot_clk -clock_pins] {
    if {![string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc is_leaf_buffer {inst} {
  regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}

proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [clock_sinks] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_leaf_buffer [$driver getInst]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc balance_clock {band step cell after_step after_cell} {
  set leaves [clock_leaves]
  set latest 0.0
  set earliest 1e9
  dict for {name arrivals} $leaves {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
    set earliest [tcl::mathfunc::min $earliest {*}$arrivals]
  }
  puts [format "eco round %s clock: %d leaves, sinks from %.3f to %.3f ns (spread %.3f)" \
    $::round [dict size $leaves] $earliest $latest [expr {$latest - $earliest}]]

  set padded 0
  set pads 0
  set behind 0
  set short {}
  dict for {name arrivals} $leaves {
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set deficit [expr {$latest - $band - $first}]
    if {$deficit <= 0} {
      continue
    }
    set count [expr {min(int(ceil($deficit / $step)), int(floor(($latest - $last) / $step)))}]
    if {$count < 1} {
      lappend short [format "%s (%.3f to %.3f ns)" $name $first $last]
      continue
    }
    set leaf [[ord::get_db_block] findInst $name]
    set location [lmap value [$leaf getLocation] {ord::dbu_to_microns $value}]
    set input [[$leaf findITerm A] getNet]
    if {[$input getName] in $::fixed_nets} {
      # A pad on a pre-routed net would cost it its fixed wire, so the pads
      # go behind the leaf, as large as the leaf, and drive its loads.
      set count [expr {min(int(ceil($deficit / $after_step)), int(floor(($latest - $last) / $after_step)))}]
      if {$count < 1} {
        lappend short [format "%s (%.3f to %.3f ns)" $name $first $last]
        continue
      }
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [get_pins [$iterm getName]]
          }
        }
        insert_buffer -load_pins $loads -buffer_cell $after_cell -location $location -buffer_name clock_balance
        set output [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
      }
      incr behind
    } else {
      set next [$leaf findITerm A]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list [get_pins [$next getName]]] -buffer_cell $cell \
          -location $location -buffer_name clock_balance
        set next [[[[$next getNet] getFirstOutput] getInst] findITerm A]
      }
    }
    incr padded
    incr pads $count
  }
  puts "eco round $::round clock: $pads pads at $padded leaves, $behind of them behind the leaf; [llength $short] leaves early but without room"
  foreach item [lrange $short 0 9] {
    puts "  no room: $item"
  }
}

# USEFUL SKEW AT SRAM READ DATA
# The SRAMs launch read data on the falling edge, so a read-data register
# has half a period, and the router's detours showed only after routing
# (run route12: -0.102 ns at ss at u_channel_buffer/u_bank1/p1_rdata[29],
# 20 wire buffers from its macro, with repair_timing left without a move).
# A register that still misses setup on a path from an SRAM pin gets pads
# of CELL (about STEP ns each at ss) in front of its own clock pin: enough
# for its miss plus MARGIN where there is room, and at least enough for the
# miss, with every path that it launches keeping MARGIN after them and its
# clock at or below the latest sink. Hold repair runs after this and sees
# the later clock.
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc skew_captures {step margin cell} {
  set latest 0.0
  dict for {name arrivals} [clock_leaves] {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
  }
  set padded 0
  set pads 0
  set refused {}
  # The path ends are read out before any of them is handled: the timing
  # queries below renew the timer's paths, and a path end kept from before
  # then is stale (signal 11 in sta::Properties::getProperty at the second
  # of two misses, run route25's second ECO round).
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend misses [list [get_property $path_end slack] \
      [sta::sta_to_db_pin [get_property $path_end startpoint]] \
      [sta::sta_to_db_pin [get_property $path_end endpoint]]]
  }
  foreach miss $misses {
    lassign $miss slack start end
    if {$start eq "NULL" || $end eq "NULL" || ![[[$start getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$end getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      lappend refused [format "%s (%.3f ns, no CLK pin)" [$inst getName] $slack]
      continue
    }
    set launched [output_slack $inst]
    set arrival [get_property [get_pins [$clock getName]] arrival_max_rise]
    set needed [expr {int(ceil(-$slack / $step))}]
    set count [expr {min(int(ceil(($margin - $slack) / $step)), \
      int(floor(($latest - $arrival) / $step)), int(floor(($launched - $margin) / $step)))}]
    if {$count < $needed} {
      lappend refused [format "%s (%.3f ns; launched paths %.3f ns, clock %.3f of %.3f ns)" \
        [$inst getName] $slack $launched $arrival $latest]
      continue
    }
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    set next $clock
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [get_pins [$next getName]]] -buffer_cell $cell \
        -location $location -buffer_name useful_skew
      set next [[[[$next getNet] getFirstOutput] getInst] findITerm A]
    }
    puts [format "eco round %s useful skew: %d pads before %s (setup %.3f ns, launched paths %.3f ns)" \
      $::round $count [$inst getName] $slack $launched]
    incr padded
    incr pads $count
  }
  puts "eco round $::round useful skew: $pads pads in front of $padded registers; [llength $refused] refused"
  foreach item [lrange $refused 0 9] {
    puts "  refused: $item"
  }
}
