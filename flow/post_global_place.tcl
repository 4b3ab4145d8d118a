# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLIES
# Buffers that timing-driven placement adds are joined to the supplies here,
# as the stock flow does so only in its final report.
global_connect
