# ROUTED VIEW
# Signal wiring on met2 to met4 over the macros. The grid, met1 and the
# reserved-track obstructions are left out, as they would cover the block.
read_db $::env(IMAGE_ODB)
set hidden {}
foreach layer {li1 mcon met1 via met5 via4} {
  lappend hidden -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
  lappend hidden -display_option [list Nets/$net false]
}
lappend hidden -display_option [list Blockages/Routing false]
lappend hidden -display_option [list Blockages/Placement false]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_PNG)
