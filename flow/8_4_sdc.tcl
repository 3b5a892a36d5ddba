set mode $::env(HANDOFF_MODE)
set ::env(FLOW_SDC) $::env(SDC_DIR)/$mode.sdc
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# SLOW AND FAST CORNERS
# Both corners are loaded, so that each port's reference register is the one nearest its domain's
# mean clock arrival at SS and at FF at once. Chosen at SS alone, run R14's scan_clk reference was
# 2.9 ps early at FF, which took that much hold from every shift-mode input there.
define_corners ss ff
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(BUILD_DIR)/7_final.odb
read_spef -corner ss $::env(BUILD_DIR)/7_final.spef
read_spef -corner ff $::env(BUILD_DIR)/7_final.spef

# RESOLVED CONSTRAINTS
# The mode's SDC is read after the parasitics, so that each port budget is referenced to the
# register nearest its domain's mean clock arrival at both corners in the extracted layout.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set handoff $::env(BUILD_DIR)/handoff
write_sdc -no_timestamp $handoff/$::env(TOP)_$mode.body.sdc

# EXCEPTION REASONS
# Every exception in the source constraints is listed with the comment lines written above it.
set reasons {}
# A grade's SDC reads the base's constraint source, which holds the exceptions.
foreach file [lsort -unique [list $::env(FLOW_SDC) constraints/$mode.sdc constraints/common.sdc]] {
  set comments {}
  set command ""
  foreach line [split [read [set channel [open $file]]] \n] {
    if {$command ne ""} {
      lappend reasons "#   [string trim $line]"
      if {![string match {*\\} $line]} {
        set command ""
      }
    } elseif {[regexp {^#\s*[A-Z0-9 ,]+$} $line]} {
      set comments {}
    } elseif {[string match #* $line]} {
      lappend comments $line
    } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|set_case_analysis|set_disable_timing)\M} $line]} {
      lappend reasons {*}$comments "#   $line"
      set comments {}
      if {[string match {*\\} $line]} {
        set command $line
      }
    } else {
      set comments {}
    }
  }
  close $channel
}

# HAND-OFF FILE
set body [open $handoff/$::env(TOP)_$mode.body.sdc]
set sdc [open $handoff/$::env(TOP)_$mode.sdc w]
puts $sdc "# $::env(TOP) in $mode mode, written by flow/8_4_sdc.tcl from $::env(FLOW_SDC) on the routed database."
puts $sdc "# Times are in ps and capacitances in fF. Port delays are referenced to the clock pin of the register"
puts $sdc "# nearest the mean clock arrival of the port's domain at the slow and the fast corner (-reference_pin)."
puts $sdc "#"
puts $sdc "# EXCEPTIONS AND THEIR REASONS"
puts $sdc [join $reasons \n]
puts $sdc ""
puts $sdc "set_units -time ps -capacitance fF"

# The SRAMs' typical views are read once for each corner, so write_sdc gives their derates twice.
# The repeats are left out.
set derates {}
foreach line [split [string trimright [read $body] \n] \n] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  puts $sdc $line
}
close $body
close $sdc
file delete $handoff/$::env(TOP)_$mode.body.sdc
