source [file join [file dirname [info script]] padding.tcl]

# LAYER ADJUSTMENTS
# Set here rather than in FASTROUTE_TCL, which the placer reads too. met1
# holds the cells' pins and rails and met2 their access, so both keep more
# room back than the stock 0.2; met3 and met4 carry the long wires.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
