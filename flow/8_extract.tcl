# Parasitics of the routed database for the ECO repair. They are extracted
# in a session of their own, because extraction drops the router's patches
# from the database that it reads.
set ::clock_tree_built 1
set input 7_route.odb
source flow/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/7_route.spef
