source flow/libs.tcl
read_db $::env(BUILD_DIR)/5_1_cts.odb

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so that its clocks propagate and the port delays
# count from the mean clock arrival.
set ::clock_tree_built 1
source flow/timing_setup.tcl
estimate_parasitics -placement

# SETUP AND HOLD AT THE SLOW CORNER
# The kit's delay cells are barred from synthesis with the other xp67 cells, and serve here as
# hold buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

# New buffers join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/5_2_repair.odb

estimate_parasitics -placement
set report_stage 5_2_repair
source flow/report_timing.tcl
