set ::env(CELL_LIBS) $::env(GRADE_CELL_LIBS)
set ::env(FLOW_SDC) $::env(GRADE_SDC)
source flow/libs.tcl
read_db $::env(GRADE_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
# A database from before routing has no SPEF, so its wires are estimated from the placement.
if {$::env(GRADE_SPEF) ne ""} {
  read_spef $::env(GRADE_SPEF)
} else {
  estimate_parasitics -placement
}
if {[file rootname [file tail $::env(GRADE_SDC)]] eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Type, cell, instance and pin name of a path's start or end
proc pin_fields {pin} {
  if {[get_property $pin is_port]} {
    return {port - - -}
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set type [expr {[string match fakeram* $master] ? "macro" : "cell"}]
  return [list $type $master [get_full_name $cell] [get_property $pin lib_pin_name]]
}

# FAILING ENDPOINTS
# An endpoint can come back once for each path group that it falls in, so only its worst path is
# kept.
foreach {kind delay} {setup max hold min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 0] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    lassign [pin_fields $start] start_type start_master
    lassign [pin_fields $end] end_type end_master end_instance end_pin
    dict set worst $end_name [list $slack [get_full_name $start] $end_name \
      [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
      $start_type $end_type $start_master $end_master $end_instance $end_pin]
  }
  foreach fields [lsort -real -index 0 [dict values $worst]] {
    puts [join [list path $kind [format %.2f [lindex $fields 0]] {*}[lrange $fields 1 end]] \t]
  }
  dict set failing $kind [dict size $worst]
}

# WORST SLACK BY CLOCK
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [list clock $clock]
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
    set slacks [lmap path $paths {get_property $path slack}]
    if {[llength $slacks]} {
      lappend line [format %.2f [tcl::mathfunc::min {*}$slacks]]
    } else {
      lappend line -
    }
  }
  puts [join $line \t]
}

dict for {kind count} $failing {
  puts [join [list total $kind $count] \t]
}
