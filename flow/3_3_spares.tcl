source flow/libs.tcl
read_db $::env(BUILD_DIR)/3_2_repair.odb
source flow/timing_setup.tcl
source flow/clock_domains.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt $::env(PRIMARY_VT_TAG)

proc new_cell {name master x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# MACRO KEEP-OUTS
set keepout [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                              [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc in_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ISLAND SITES
# A square grid of islands at SPARE_PITCH leaves every point at most 0.71 pitch from a site. Sites
# that fall on a macro are dropped, and sites are then added at the sampled points of free core
# farthest from any island until none is farther than SPARE_REACH.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {![in_macro $x $y]} {
      lappend sites [list $x $y]
    }
  }
}

set step [expr {round(2.0 * $dbu)}]
set samples {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    if {![in_macro $x $y]} {
      lappend samples [list $x $y]
    }
  }
}

proc farthest_sample {} {
  global samples sites
  set worst_distance -1
  set worst {}
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {hypot($x - $sx, $y - $sy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  return [list $worst_distance $worst]
}

lassign [farthest_sample] distance worst
while {$distance > $reach} {
  lappend sites $worst
  lassign [farthest_sample] distance worst
}
puts [format "spare islands: %d, farthest free core point %.1f um from an island" [llength $sites] [expr {$distance / $dbu}]]

# SPARE GATES
# Every input of an island is tied low by the island's own tie cell, and every output is left
# open. The gates, the tie cell and its net are dont_touch, so that no repair sizes, buffers or
# removes them. The island's tie cell also serves an ECO as a constant 0.
set island_masters [lmap name $::env(SPARE_GATES) {string cat $name _ASAP7_75t_ $vt}]
set gate_count 0
set index 0
set untouchable {}
foreach site $sites {
  lassign $site x y
  set prefix spare_island$index
  set tie [new_cell ${prefix}_tie TIELOx1_ASAP7_75t_$vt $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $tie_net
  lappend untouchable $tie $tie_net
  set number 0
  foreach master $island_masters {
    set gate [new_cell ${prefix}_$number $master $x $y]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend untouchable $gate
    incr number
    incr gate_count
  }
  incr index
}

# SPARE REGISTERS
# Each domain's spares are spread over its own registers by farthest-point selection, so that a
# register taken by an ECO sits among the logic it serves. They are left free of dont_touch,
# because the tree builder stops on a dont_touch register (ODB-0370), and they join the scan
# chains like every other register. The data input is tied low by a tie cell of its own, except
# behind the dividing clock gates. Sign-off's equivalence checks take a gated register's clock gate
# as an enable, and a spare there that holds its value while disabled matches nothing: on a trial
# base the 12 spares on mc_clk and meta_clk were undecided, and the RTL comparison lost its register
# pairing behind them (2,071 registers differing). With the data input following a neighbour's,
# the spare is a clone, and both checks passed on the same database.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [clock_domain [$inst findITerm CLK]] $inst
  }
}
set root_nets [dict create]
dict for {root domain} $domain_roots {
  set root_inst [$block findInst $root]
  foreach iterm [$root_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set root_nets $domain [$iterm getNet]
    }
  }
}

set register_count 0
foreach {domain count} $::env(SPARE_REGISTERS) {
  set members [dict get $registers $domain]
  set enable_net [[[lindex $members 0] findITerm SE] getNet]
  set chosen [list [lindex $members 0]]
  while {[llength $chosen] < $count} {
    set best_distance -1
    foreach inst $members {
      lassign [$inst getLocation] x y
      set nearest inf
      foreach other $chosen {
        lassign [$other getLocation] ox oy
        set nearest [expr {min($nearest, abs($x - $ox) + abs($y - $oy))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $inst
      }
    }
    lappend chosen $best
  }

  set number 0
  foreach neighbour $chosen {
    lassign [$neighbour getLocation] x y
    set prefix spare_${domain}_reg$number
    set flop [new_cell $prefix SDFHx1_ASAP7_75t_$vt $x $y]
    set output_net [odb::dbNet_create $block ${prefix}_q]
    if {$domain in $::env(SPARE_CLONED_DOMAINS)} {
      # The nearest register whose data comes from a cell, so that no synchronizer or port input
      # fans out to the spare.
      set source ""
      set source_distance inf
      foreach inst $members {
        set data [[$inst findITerm D] getNet]
        if {[string match *_sync.stage* [$inst getName]] || $data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
          continue
        }
        lassign [$inst getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $source_distance} {
          set source $inst
          set source_distance $distance
        }
      }
      [$flop findITerm D] connect [[$source findITerm D] getNet]
      puts "spare register $prefix follows the data input of [$source getName]"
    } else {
      set tie [new_cell ${prefix}_tie TIELOx1_ASAP7_75t_$vt $x $y]
      set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
      [$tie findITerm L] connect $tie_net
      [$flop findITerm D] connect $tie_net
      lappend untouchable $tie $tie_net
    }
    [$flop findITerm CLK] connect [dict get $root_nets $domain]
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SI] connect $output_net
    puts [format "spare register %s at %.1f %.1f beside %s" $prefix [expr {$x / $dbu}] [expr {$y / $dbu}] [$neighbour getName]]
    incr number
    incr register_count
  }
}
puts "spare cells: $gate_count gates in [llength $sites] islands, $register_count registers"

# New cells join the supply nets before they are marked, since global_connect skips a dont_touch cell.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
write_db $::env(BUILD_DIR)/3_3_spares.odb
