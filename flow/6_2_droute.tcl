source flow/libs.tcl
read_db $::env(BUILD_DIR)/6_1_groute.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(BUILD_DIR)/reports/6_2_droute_drc.rpt -save_guide_updates -verbose 1

write_db $::env(BUILD_DIR)/6_route.odb
