source [file join [file dirname [info script]] padding.tcl]

# ROOT GATES AND THEIR ENABLES
# The root-level gates stand where the tree step puts them (under the
# slot_clk pin, flow/root_gates.tcl) and are held there through placement,
# so that the timing-driven placer sees where their enables end.
#
# With ideal clocks the placer times a gate's enable with the whole period.
# On the built tree an enable is launched by registers under the gates, whose
# clock arrives late, and captured at the gate, whose clock arrives early:
# about 3.2 ns against 0.3 ns at ss. For this placement session only,
# the setup uncertainty at each root gate's clock pin is the SDC's 0.4 ns
# plus a budget of 3.1 ns for that loss, so that an enable placed for less
# than the period less the loss is seen as failing. The timer applies a
# pin's uncertainty to every check clocked through that pin, so in this
# session the paths into the registers under the gates are timed 3.1 ns
# tighter as well; the registers on the free clock keep 0.4 ns. No later
# session sets it: the tree step and every step after it time the built
# tree.
source [file join [file dirname [info script]] root_gates.tcl]
set root_gates [place_root_gates]
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
  set location [$gate getLocation]
  puts [format "pre_global_place: %s at (%.2f %.2f)" [$gate getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

set gate_enable_budget 3.1
set sdc_setup_uncertainty 0.4
foreach gate $root_gates {
  set clock_iterm [$gate findITerm CLK]
  set clock_pin [get_pins -quiet [$clock_iterm getName]]
  if {[llength $clock_pin] != 1} {
    error "pre_global_place: no CLK pin on [$gate getName]"
  }
  set_clock_uncertainty -setup [expr {$sdc_setup_uncertainty + $gate_enable_budget}] $clock_pin
}
puts "pre_global_place: setup uncertainty [expr {$sdc_setup_uncertainty + $gate_enable_budget}] ns at [llength $root_gates] root gate clock pins"
