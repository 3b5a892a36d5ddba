source flow/libs.tcl
read_db $::env(CHECK_DB)
set failures 0

# UNMATCHED CONSTRAINTS
# Every object query in the constraints is recorded while they are read, and an empty one fails.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source flow/timing_setup.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  puts "FAIL constraints: $query matches nothing"
  incr failures
}
if {![llength $unmatched]} {
  puts "PASS constraints: every query in $::env(FLOW_SDC) matches"
}

# UNCONSTRAINED ENDPOINTS
# check_setup returns 1 when it finds nothing.
if {![check_setup -verbose]} {
  puts "FAIL check_setup: see the lines above"
  incr failures
} else {
  puts "PASS check_setup: no unconstrained endpoint, missing port delay, unclocked register, loop or bad generated clock"
}

# SUPPLY CONNECTIONS
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts "FAIL supply pins: [llength $floating] unconnected, [lrange $floating 0 4]"
  incr failures
} else {
  puts "PASS supply pins: every instance's supply pins are on VDD or VSS"
}

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# Before legal placement only the macros and fixed cells can be held to the grid.
set grid_options [expr {[info exists ::env(CHECK_LEGAL)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts "FAIL power grid: $net $message"
    incr failures
  } else {
    puts "PASS power grid: $net reaches every instance and macro"
  }
}

if {$failures} {
  puts "FAIL ci-flow checks: $failures"
  exit 1
}
puts "PASS ci-flow checks"
