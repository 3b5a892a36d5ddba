source flow/libs.tcl
read_db $::env(BUILD_DIR)/6_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Fill and every cell added since placement join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/7_1_finish.odb
write_def $::env(BUILD_DIR)/7_1_finish.def

# EXTRACTED PARASITICS
# The database and the DEF are written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/7_1_finish.spef

set report_stage 7_1_finish
source flow/report_timing.tcl
