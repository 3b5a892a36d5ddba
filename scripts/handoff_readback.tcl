set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff $::env(BUILD_DIR)/handoff
foreach lib [concat $::env(READBACK_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $handoff/$::env(TOP).v
link_design $::env(TOP)
read_spef $handoff/$::env(TOP).spef
read_sdc $handoff/$::env(TOP)_$mode.sdc

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "readback %-5s %s  setup %8.1f ps  hold %8.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
