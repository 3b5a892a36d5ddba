source flow/libs.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
source flow/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the ten SRAMs on a macro tree of their own, clocked well apart from
# their registers. Their clock pins leave the clock nets here and join the register trees below.
# Where the SRAM's wrapper gates its clock (the fast grade), the gate's clock pin does so in the
# SRAM's place, and the gate keeps its one-pin net to the SRAM.
set macro_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  set loads [llength [lsearch -all -exact [lmap iterm [[$pin getNet] getITerms] {$iterm isInputSignal}] 1]]
  if {[string match ICG* [[$gate getMaster] getName]] && $loads == 1} {
    lappend sram_gates [$gate getName]
    set pin [$gate findITerm CLK]
  }
  lappend macro_clocks [list $inst $pin [[$pin getNet] getFirstOutput]]
  $pin disconnect
}
puts "SRAM clock gates: [llength $sram_gates] of [llength $macro_clocks] macros"

# CLOCK CELLS
# The RTL's clock gates and scan clock muxes are the smallest RVT cells. An ICGx1 took 124 ps and
# a 177 ps slew to drive the root of the meta_clk tree, so each gets the drive of a tree buffer.
# An SRAM's own gate drives the macro's 25 fF clock pin: an ICGx4 took 51 to 60 ps at SS there, and
# the largest gate 30 to 36, which keeps the macro's clock and input hold near release 1.2's.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $sram_gates} {
    $inst swapMaster [$db findMaster $::env(CTS_SRAM_GATE)]
  } elseif {[string match ICG* $master]} {
    $inst swapMaster [$db findMaster $::env(CTS_GATE)]
  } elseif {[string match u_clk_rst.u_*_mux.u_mux [$inst getName]]} {
    $inst swapMaster [$db findMaster $::env(CTS_MUX)]
  }
}

# CLOCK TREES
# The tree builder hangs each clock gate in the master tree by the latency of the gate's own tree,
# which it measures in core_clk. mc_clk and meta_clk are taken off until the SDC is read again, so
# that their registers count as core_clk sinks behind the dividing gates.
delete_generated_clock [get_clocks {mc_clk meta_clk}]

# The tree's buffers are the only SLVT cells, which every stage otherwise keeps out of use.
unset_dont_use [get_lib_cells [list */$::env(CTS_BUFFER) */$::env(CTS_ROOT_BUFFER)]]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none

# Leaf nets of one tree, through clock buffers only. A clock gate starts a tree of its own, and
# the tree's dummy loads drive nothing.
proc leaf_nets {net} {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set leaves [list $net]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend below [[$inst findITerm Y] getNet]
    }
  }
  foreach net $below {
    lappend leaves {*}[leaf_nets $net]
  }
  return $leaves
}

# Each SRAM gets a buffer of its own, fed from the net that feeds the nearest leaf buffer of its
# tree. The buffer stands beside that net's driver and drives the wire to the clock pin alone: the
# decode banks' clock pins lie at the far end of 84 um tall macros, and that wire on the leaf net
# itself made the net slow for every leaf on it (R2 in the run records).
set leaf_buffer [$db findMaster $::env(CTS_BUFFER)]
set sram_buffers {}
foreach item $macro_clocks {
  lassign $item inst pin root_driver
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach net [leaf_nets [$root_driver getNet]] {
    set parent [[[$net getFirstOutput] getInst] findITerm A]
    lassign [$parent getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [$parent getNet]
      set best_distance $distance
    }
  }
  set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]
  set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_sram_$name]
  set driver [[$best getFirstOutput] getInst]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers [list $inst $buffer]
  puts "[$inst getName]: buffer beside [$driver getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the nearest leaf buffer"
}

# DELAY BUFFERS
# The tree builder padded every tree to the sampler's, which lies two clock gates deep, and put the
# register tree at 400 ps from the core_clk pin. Its delay buffers are taken out here, and each
# gated tree is then set against the register tree below.
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# GATED TREES
# A gate whose registers are later than the register tree's mean by more than GATE_SKEW_PS moves up
# past the buffer that drives it. One that is earlier gets delay buffers ahead of its clock pin.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc mean_latency {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set delay_buffer [$db findMaster $::env(CTS_ROOT_BUFFER)]
set core_root [[$block findInst u_clk_rst.u_core_mux.u_mux] findITerm Y]

# ring_clk is asynchronous to the register tree, so its gate stays where the tree builder put it.
# An SRAM's gate hangs on the SRAM's buffer, which the next part places.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_reg_ring.* [$inst getName]]
      || [$inst getName] in $sram_gates} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set register_mean [mean_latency [tree_sinks [$core_root getNet]]]
    set late [expr {[mean_latency [tree_sinks [[$inst findITerm GCLK] getNet]]] - $register_mean}]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {$late > $::env(GATE_SKEW_PS) && [string match BUF* [[$driver getMaster] getName]]} {
      set above [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $above
      puts [format "%s: %.1f ps late, moved up to %s" [$inst getName] $late [$above getName]]
    } elseif {$late < -$::env(GATE_SKEW_PS)} {
      set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]
      set buffer [odb::dbInst_create $block $delay_buffer clkbuf_delay${step}_$name]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_delay${step}_$name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      puts [format "%s: %.1f ps early, delay buffer added" [$inst getName] $late]
    } else {
      break
    }
  }
}

# SRAM CLOCKS
# An SRAM clocked later than the register tree's mean by more than GATE_SKEW_PS has its buffer
# moved up past the buffer that drives it, as a clock gate is above.
for {set step 0} {$step < 3} {incr step} {
  estimate_parasitics -placement
  set register_mean [mean_latency [tree_sinks [$core_root getNet]]]
  set moved 0
  foreach item $sram_buffers {
    lassign $item inst buffer
    set late [expr {[mean_latency [list [$inst findITerm clk]]] - $register_mean}]
    set input [$buffer findITerm A]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {$late > $::env(GATE_SKEW_PS) && [string match BUF* [[$driver getMaster] getName]]} {
      set above [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $above
      $buffer setLocation {*}[[[$above getFirstOutput] getInst] getLocation]
      incr moved
      puts [format "%s: %.1f ps late, moved up to %s" [$inst getName] $late [$above getName]]
    } else {
      puts [format "%s: %.1f ps against the register mean" [$inst getName] $late]
    }
  }
  if {!$moved} {
    break
  }
}

detailed_placement
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/5_1_cts.odb

# TREE LATENCY
# A quick look with the clocks propagated. The clock report gives the figures with the port delays.
estimate_parasitics -placement
foreach clock [all_clocks] {
  set times [lmap pin [all_registers -clock_pins -clock $clock] {get_property $pin arrival_max_rise}]
  if {[llength $times]} {
    set times [lsort -real $times]
    puts [format "latency %-9s %5d sinks, min %.1f, max %.1f ps" [get_name $clock] [llength $times] [lindex $times 0] [lindex $times end]]
  }
}
