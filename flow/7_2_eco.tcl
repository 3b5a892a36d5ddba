# One corner and one mode a session, as sign-off times them.
set ::env(CELL_LIBS) $::env(ECO_CELL_LIBS)
set ::env(FLOW_SDC) $::env(SDC_DIR)/$::env(ECO_MODE).sdc
source flow/libs.tcl
source flow/boundary_pins.tcl
source flow/eco_split.tcl
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1

# The parasitics come before the constraints, since each port's budget is taken at a reference
# register chosen by its clock arrival as the SDC is read. Read the other way round, the arrivals
# had no wire delay, and in run R21 a memory read input at FF in shift mode was timed against a
# register 15 ps later than the one sign-off chose: +14.2 ps here, -1.1 ps at sign-off.
read_spef $::env(BUILD_DIR)/$::env(ECO_INPUT).spef
source flow/timing_setup.tcl

set block [ord::get_db_block]
set output $::env(BUILD_DIR)/$::env(ECO_STAGE)
set slow [expr {$::env(ECO_CORNER) eq $::env(CORNER)}]

# VIOLATIONS LEFT AFTER ROUTING
# The flow's func SDC leaves scan_en and test_mode free, so that shift paths get hold repair
# before routing, but a scan input's path into a chain's first flop is then timed against
# core_clk. It ends on an SI pin, which captures only in shift mode, so here func mode is judged
# with both held at 0, as sign-off's func mode holds them, and that hold is left to shift mode.
if {$::env(ECO_MODE) eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports scan_in*]
}
# In the fast grade the last session, func mode at SS, first gives cells with setup slack to spare
# their higher-Vt twins (flow/eco_leakage.tcl).
set leakage_swaps 0
if {$slow && $::env(ECO_MODE) eq "func" && $::env(ECO_LEAKAGE_SLACK_PS) > 0} {
  source flow/eco_leakage.tcl
  set leakage_swaps [recover_leakage $::env(ECO_LEAKAGE_SLACK_PS) $::env(ECO_LEAKAGE_FLOOR_PS) $output.leakage.rpt]
}

# Slew and capacitance are judged at both corners: in run R10 the scan enable pins of host_if met
# the slew limit at SS (0.311 ns) and missed it at FF (0.327 ns).
set setup 0
if {$slow} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
# Hold is repaired up to a target above zero, since flat timing at the chip's top reads a block's
# internal hold a few picoseconds worse than the block alone.
set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)]
set hold [llength $hold_paths]

# CLOCK SLEW AT REGISTERS
# Sign-off holds the slew at each register's clock pin to 60 ps at TT. In run R13 three spare
# registers, far from the other sinks of their leaf nets, read 64 to 70 ps at FF and 67 to 72 ps
# at TT, so the leaf wire sets it more than the corner does. Each such pin gets a clock buffer of
# its own beside it. It is judged in the fast sessions only, which come first, so that every hold
# round after them sees the new buffers.
set clock_pins {}
if {!$slow} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
      lappend clock_pins $pin
    }
  }
}
set clock_slew [llength $clock_pins]
foreach pin $clock_pins {
  puts [format "clock slew %5.1f ps  %s" [get_property $pin slew_max] [get_full_name $pin]]
}
puts "routed database, $::env(ECO_MODE) mode at $::env(ECO_CORNER): $setup setup, $hold hold (under $::env(ECO_HOLD_TARGET) ps),\
  $slew slew and $capacitance capacitance violations"
foreach path $hold_paths {
  puts [format "hold %8.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ELECTRICAL MISSES BY VT SWAP
# A driver swapped to its SLVT twin keeps its footprint and its wires, so a slew or capacitance
# miss that the swap mends needs no detailed route. In run R5 a repair round for one slew miss of
# 3.5 ps met DRT-1231 on an untouched scan input pin. ECO_VT_SWAP = 0 sends such a miss to the
# repair round instead, as in run R5; it serves to try the round on a database that has no miss
# of any other kind.
set swapped {}
if {$::env(ECO_VT_SWAP) && $slew + $capacitance > 0 && $setup + $hold == 0} {
  set report $output.electrical.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line match name pin]} {
      continue
    }
    # The report prints names as the netlist has them, the database with its brackets escaped.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $name for the miss at $name/$pin"
    }
    # The driver is swapped, and so are the buffers and inverters ahead of it, up to ECO_VT_SWAP
    # levels, since a driver's output slew follows its input slew too (run R10: scan enable pins
    # behind a swapped BUFx24 were still over the limit at FF). Hold buffers keep their delay.
    set net [[$inst findITerm $pin] getNet]
    for {set level 0} {$level < $::env(ECO_VT_SWAP) && $net ne "NULL"} {incr level} {
      set driver_term [$net getFirstOutput]
      if {$driver_term eq "NULL"} {
        break
      }
      set driver [$driver_term getInst]
      set master [[$driver getMaster] getName]
      if {![string match HB* $master] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master match stem]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL" && [$driver swapMaster $twin]} {
          lappend swapped "[$driver getName] $master ${stem}SL"
        }
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  close $channel
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  foreach line $swapped {
    puts "swapped $line"
  }
  puts "after the swap: $slew slew and $capacitance capacitance violations"
}

if {$setup + $hold + $slew + $capacitance + $clock_slew == 0} {
  if {[llength $swapped] || $leakage_swaps} {
    write_db $output.odb
    write_def $output.def
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).spef $output.spef
    file mtime $output.spef [clock seconds]
    exit
  }
  puts "no repair needed"
  # A copy keeps its source's date, which make would take for a stage older than its inputs.
  foreach suffix {odb def spef} {
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).$suffix $output.$suffix
    file mtime $output.$suffix [clock seconds]
  }
  exit
}

# REPAIR ROUND
# Cells present before the round stay in place, so that only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# Each repair runs only for its own kind of violation, so that no other net is touched.
remove_fillers
global_route -start_incremental
# Both modes hold scan_en and test_mode constant, and the resizer buffers no constant net, so the
# case analysis is lifted for the electrical repair (run R10's slew misses at FF were on scan enable
# nets, and a round with it in place changed nothing) and set again for the timing that follows.
if {$slew + $capacitance > 0} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set held [expr {$::env(ECO_MODE) eq "shift" ? 1 : 0}]
  set_case_analysis $held [get_ports {scan_en test_mode}]
  if {[sta::max_slew_violation_count] > 0} {
    split_slew_nets $block $output.split.rpt $::env(ECO_SPLIT_BUFFER)
  }
}
foreach pin $clock_pins {
  # A Verilog name cannot start with the stage's digits.
  set name eco_clock_$::env(ECO_STAGE)_[lsearch $clock_pins $pin]
  set sink_term [sta::sta_to_db_pin $pin]
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -buffer_name $name -net_name ${name}_net -load_pins $pin
  set buffer [[[$sink_term getNet] getFirstOutput] getInst]
  $buffer setLocation {*}[[$sink_term getInst] getLocation]
  puts "clock buffer [$buffer getName] ([[$buffer getMaster] getName]) before [get_full_name $pin]"
}
if {$setup > 0} {
  repair_timing -setup -skip_buffer_removal
}
if {$hold > 0} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # repair_timing can give up on an endpoint (RSZ-0064: run R13 left a scan input at +1.6 ps at
  # FF in both rounds), so each endpoint still under the target gets a delay cell of its own in
  # front of its pin.
  set index 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_TARGET)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name eco_hold_$::env(ECO_STAGE)_$index
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -buffer_name $name -net_name ${name}_net -load_pins $pin
    puts [format "delay cell %s (%s) before %s at %.1f ps" $name $::env(ECO_DELAY_CELL) [get_full_name $pin] [get_property $path slack]]
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}

# WIRES TO ROUTE AGAIN
# A net loses its wires when a cell on it is new, resized or moved, and also when its set of pins
# changed without that (a buffer removed or inputs swapped), since its old wire would still run to
# pins that it no longer has.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed "[$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    dict set touched $name $net
  }
}
# Wires that end on a pin across a router worker's edge are routed again too, from the pin's
# access points; the comment on boundary_pin_nets gives the cause of DRT-1231 that this removes.
lassign [boundary_pin_nets $block] boundary boundary_hits
foreach line [lsort -unique $boundary_hits] {
  puts "pin across a worker edge: $line"
}
set touched [dict merge $touched $boundary]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair round: [llength $changed] new, resized or moved cells, [dict size $touched] nets to route again\
  ([dict size $boundary] of them for a pin across a worker edge)"
foreach line $changed {
  puts "changed $line"
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
# The round's own passes cut wires at worker edges too; what they left is reported here and routed
# again by the next round that routes.
lassign [boundary_pin_nets $block] boundary boundary_hits
puts "after the round: [dict size $boundary] nets with a pin across a worker edge"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $output.odb
write_def $output.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef

# TIMING AFTER THE ROUND
read_spef $output.spef
set after [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)]]
set worst [find_timing_paths -path_delay min]
puts [format "after the round: %d hold endpoints under the target, worst hold %.1f ps" $after [get_property [lindex $worst 0] slack]]
if {$slow} {
  set worst [find_timing_paths -path_delay max]
  puts [format "after the round: worst setup %.1f ps" [get_property [lindex $worst 0] slack]]
}
