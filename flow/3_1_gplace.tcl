source flow/libs.tcl
read_db $::env(BUILD_DIR)/2_4_pdn.odb
source flow/timing_setup.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# New buffers and tie cells join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/3_1_gplace.odb
