source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
