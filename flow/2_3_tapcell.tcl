source flow/libs.tcl
read_db $::env(BUILD_DIR)/2_2_floorplan.odb

# Rows within the halo of a macro are cut, which keeps cells off the macros' pin edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(BUILD_DIR)/2_3_tapcell.odb
