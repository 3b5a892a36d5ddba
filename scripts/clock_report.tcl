source flow/libs.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The figures are the tree's own, so the OCV derates of the SDC are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# LIMITS
# Insertion delay counts from the core_clk pin, through the dividing gates for mc_clk and meta_clk.
set insertion_limit [dict create core_clk 350 mc_clk 420 meta_clk 420]
set skew_limit 80
set related {core_clk mc_clk meta_clk}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}

set failures 0
proc judge {label value limit} {
  global failures
  if {$value <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s %-36s %7.1f ps  (limit %d)" $verdict $label $value $limit]
}

# INSERTION DELAY
# Register and SRAM clock pins of each domain, rising edge. Latency counts from the clock mux
# input at the core_clk pin, which leaves out the port's driving cell.
set root [get_pins u_clk_rst.u_core_mux.u_mux/A1]
set root_late [get_property $root arrival_max_rise]
set root_early [get_property $root arrival_min_rise]
puts [format "%-10s %8s %6s %8s %8s %8s" clock registers srams min_ps mean_ps max_ps]
foreach clock $related {
  dict set sinks $clock {}
}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  foreach clock [lreverse $related] {
    if {$clock in $names} {
      dict lappend sinks $clock $pin
      break
    }
  }
}
foreach clock $related {
  set registers 0
  set srams 0
  set total 0.0
  set low inf
  set high -inf
  foreach pin [dict get $sinks $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      incr srams
    } else {
      incr registers
    }
    set late [expr {[get_property $pin arrival_max_rise] - $root_late}]
    set early [expr {[get_property $pin arrival_min_rise] - $root_early}]
    set total [expr {$total + $late}]
    set low [expr {min($low, $early)}]
    if {$late > $high} {
      set high $late
      set latest [get_full_name $pin]
    }
  }
  set count [expr {$registers + $srams}]
  set mean [expr {$total / $count}]
  puts [format "%-10s %8d %6d %8.1f %8.1f %8.1f  latest %s" $clock $registers $srams $low $mean $high $latest]
  dict set latency $clock [list $low $mean $high]
}

# GATED BRANCHES
# Each clock gate below the dividing gates with the register and SRAM clock pins behind it, through
# buffers only, their latency and their worst slew at this corner. A branch is already counted in
# its domain's figures above.
proc branch_sinks {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] in {CLK clk} && ![string match ICG* $master]} {
      lappend found $pin
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[branch_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    }
  }
  return $found
}
puts ""
puts [format "%-48s %-9s %6s %8s %8s %9s" "clock gate" clock sinks min_ps max_ps slew_ps]
set rows {}
foreach gate [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set name [get_full_name $gate]
  if {$name in {u_clk_rst.u_mc_gate.u_icg u_clk_rst.u_meta_gate.u_icg}} {
    continue
  }
  set output [get_pins -of_objects $gate -filter "direction==output"]
  set pins [branch_sinks [get_nets -of_objects $output]]
  if {![llength $pins]} {
    lappend rows [format "%-48s no clock pin behind the gate" $name]
    continue
  }
  set clock [lindex [lmap item [get_property [lindex $pins 0] clocks] {get_name $item}] end]
  set times [lsort -real [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $root_late}}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  lappend rows [format "%-48s %-9s %6d %8.1f %8.1f %9.1f" $name $clock [llength $pins] [lindex $times 0] [lindex $times end] $slew]
}
puts [join [lsort $rows] \n]

puts ""
foreach clock $related {
  judge "insertion $clock (max)" [lindex [dict get $latency $clock] 2] [dict get $insertion_limit $clock]
}

# SKEW ON TIMED PATHS
# For the worst setup and the worst hold path into every register and SRAM pin, the launch latency
# less the capture latency at their clock pins. Clock gates are hung early on purpose, so their
# enable checks are left out, as are ports and path delay bounds. An SRAM's own gate is early by its
# delay and the wire to the macro, and its enable is timed as a clock-gate check instead.
proc clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] in {CLK clk}} {
      return $other
    }
  }
  return ""
}

# The path list is read whole before any arrival is asked for, which would free the paths.
set pairs {}
foreach check {max min} {
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path is_check] || [$path is_gated_clock]} {
      continue
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      continue
    }
    lappend pairs [list [get_name $launch] [get_name $capture] [get_property $path startpoint] [get_property $path endpoint]]
  }
}

set worst [dict create]
foreach pair $pairs {
  lassign $pair launch capture from to
  if {$launch ni $related || $capture ni $related} {
    continue
  }
  set launch_pin [clock_pin $from]
  set capture_pin [clock_pin $to]
  if {[string match ICG* [get_property [get_cells -of_objects $to] ref_name]]} {
    continue
  }
  if {$launch_pin eq "" || $capture_pin eq ""} {
    continue
  }
  set skew [expr {abs([get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise])}]
  set key [list $launch $capture]
  if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $skew [get_full_name $from] [get_full_name $to]]
  }
}

puts ""
foreach launch $related {
  foreach capture $related {
    if {![dict exists $worst [list $launch $capture]]} {
      continue
    }
    lassign [dict get $worst [list $launch $capture]] skew from to
    judge "skew $launch to $capture" $skew $skew_limit
    puts "     $from to $to"
  }
}

puts ""
if {$failures} {
  puts "clock report: $failures figures miss their limits"
  exit 1
}
puts "clock report: every figure meets its limit"
