source [file join [file dirname [info script]] padding.tcl]

# ROOT GATES
# The five root-level gates sit side by side two rows under the slot_clk
# pin (flow/root_gates.tcl). Global placement had them there already
# (flow/pre_global_place.tcl); they are put back and legalised.
source [file join [file dirname [info script]] root_gates.tcl]
set gates [place_root_gates]

# LEGALISE AND HOLD
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  puts [format "pre_cts: %s at (%.2f %.2f)" [$inst getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}
