source flow/libs.tcl
read_db $::env(BUILD_DIR)/3_3_spares.odb
source flow/timing_setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and tie cells join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

estimate_parasitics -placement
set report_stage 3_place
source flow/report_timing.tcl
