set ::env(CELL_LIBS) $::env(REPORT_CELL_LIBS)
source flow/libs.tcl
read_db $::env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
read_spef $::env(BUILD_DIR)/7_final.spef

set report_stage $::env(REPORT_STAGE)
source flow/report_timing.tcl
