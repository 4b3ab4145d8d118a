# CLOCK BALANCE AFTER ROUTING
# The tree is balanced on placement parasitics (flow/post_cts.tcl), and the
# routed wires move the leaves apart. Each leaf whose earliest sink is more
# than CLOCK_BAND before the latest sink of slot_clk gets clock buffers in
# front of its input, placed at it, as many as fit below the latest sink.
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

proc balance_clock {band step cell} {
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
    set next [$leaf findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [get_pins [$next getName]]] -buffer_cell $cell \
        -location $location -buffer_name clock_balance
      set next [[[[$next getNet] getFirstOutput] getInst] findITerm A]
    }
    incr padded
    incr pads $count
  }
  puts "eco round $::round clock: $pads pads in front of $padded leaves; [llength $short] leaves early but without room"
  foreach item [lrange $short 0 9] {
    puts "  no room: $item"
  }
}
