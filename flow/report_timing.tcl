set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLACK BY CLOCK
set summary [open $reports/${report_stage}_summary.rpt w]
puts $summary [format "%-10s %10s %12s %10s %10s" clock wns_ps tns_ps failing hold_ps]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set setup [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $setup {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay max]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
  set hold [find_timing_paths -path_group $clock -path_delay min]
  set whs [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "nan"}]
  puts $summary [format "%-10s %10.1f %12.1f %10d %10.1f" $clock $wns $tns [llength $setup] $whs]
}

# AREA AND UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/${report_stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical.rpt
