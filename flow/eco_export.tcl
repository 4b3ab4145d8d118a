# The detailed router misreads the wiring that it stored once the database
# is read back in a new session (DRT-1010 on 83 nets of run route7, then a
# million violations in its first pass). The same wiring written as DEF
# reads back cleanly, so the ECO session starts from this DEF and guides.
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
write_def $::env(RESULTS_DIR)/5_2_route_drt.def
write_guides $::env(RESULTS_DIR)/5_2_route_drt.guide
