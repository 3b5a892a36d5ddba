source flow/libs.tcl
read_db $::env(BUILD_DIR)/3_1_gplace.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports skips the inputs held by case analysis, so those get their buffer by name.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"]
}

# ELECTRICAL REPAIR
repair_tie_fanout -separation 1 [get_lib_pins */[join $::env(TIE_LOW) /]]
repair_tie_fanout -separation 1 [get_lib_pins */[join $::env(TIE_HIGH) /]]
repair_design -slew_margin 10 -cap_margin 10

# SETUP BEFORE THE TREE
# A grade with little margin repairs setup on the placement too, with ideal clocks, so that the
# tree stage starts near closure (specification, Speed grades). The base grade leaves it to the
# stages after the tree.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# New buffers and tie cells join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/3_2_repair.odb
