source flow/libs.tcl
read_db $::env(BUILD_DIR)/5_4_shift_hold.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl

# TIMING BEFORE ROUTING
estimate_parasitics -placement
set report_stage 6_0_preroute
source flow/report_timing.tcl

# GLOBAL ROUTE
# The router stops on any overflow, so detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/reports/6_1_groute_congestion.rpt -verbose

# REPAIR WITH ROUTE PARASITICS
# Layer resistance on the routed M2 and M3 wires cost about 20 ps against the placement estimate,
# so setup is repaired again on the global routes, and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
write_db $::env(BUILD_DIR)/6_1_groute.odb

estimate_parasitics -global_routing
set report_stage 6_1_groute
source flow/report_timing.tcl
