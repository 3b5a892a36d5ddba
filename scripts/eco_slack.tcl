package require json
source flow/libs.tcl
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
read_spef $::env(SLACK_SPEF)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PINS OF THE PATCH
# Every data pin that the patch connects, on a taken spare or a rewired cell, and the data input of
# each register whose cone changed.
set edits [json::json2dict [read [open $::env(ECO_EDITS)]]]
set pins {}
foreach connection [dict get $edits connections] {
  lassign $connection inst_name pin_name
  set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/$pin_name"]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet "$inst_name/$pin_name"]
  }
  if {[llength $pin] && [get_property $pin direction] eq "input"} {
    lappend pins $pin
  }
}
foreach pin [lsort -unique $pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    puts [format "slack %s unconstrained" [get_full_name $pin]]
  } else {
    puts [format "slack %s %.1f" [get_full_name $pin] $slack]
  }
}
