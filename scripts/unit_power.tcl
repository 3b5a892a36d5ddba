source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
set corners {}
foreach name $::env(UNIT_CELL_LIBS) {
  set lib [file join $::env(UNIT_LIB_DIR) $name]
  if {![file exists $lib]} {
    error "Liberty $lib is missing"
  }
  read_liberty $lib
  if {[regexp {_(TT|SS|FF)_} $name match corner]} {
    lappend corners $corner
  }
}
foreach lib $::env(MACRO_LIBS) {
  if {![file exists $lib]} {
    error "Liberty $lib is missing"
  }
  read_liberty $lib
}
set corners [lsort -unique $corners]
if {$corners ne "TT"} {
  puts "unit_power: the cell libraries are at $corners, not TT"
}

read_db $::env(UNIT_DB)

# UNITS BY NAME
# Rows for cells that the flow named itself. Names that embed a unit (clkbuf_leaf_0_g_enc[3].u_enc_lane...,
# split_<net>) are tested here first, so that they stay out of the unit.
set name_rows {
  {clock tree} {^(clkbuf|clkload)}
  spares {^spare_}
  buffers {^(place|wire|hold|rebuffer|split|load_slew|max_cap|input|output|clone|gate_clone)\d|^split_|_buffer\d+$}
}
set unit_of [dict create]
set leakage [dict create]
set slvt [dict create]
set macros [dict create]
set left_out 0
set unnamed {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|TIE|DECAP)} [$master getName]]} {
    incr left_out
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    error "no Liberty cell for [$master getName] ([get_full_name $inst])"
  }

  set name [string map {\\ {}} [$db_inst getName]]
  set unit other
  foreach {row pattern} $name_rows {
    if {[regexp $pattern $name]} {
      set unit $row
      break
    }
  }
  if {$unit eq "other"} {
    if {[regexp {^(g_[^.]+\.[^.]+|[^.]+)\.} $name match hierarchy]} {
      set unit $hierarchy
    } elseif {[regexp {^_\d+_$} $name]} {
      lappend unnamed [$db_inst getName]
    }
  }

  set key [$db_inst getName]
  dict set unit_of $key $unit
  dict set leakage $key [expr {[lindex [sta::instance_power $inst $scene] 2] * 1e6}]
  dict set slvt $key [string match *_SL [$master getName]]
  dict set macros $key [$master isBlock]
}

# UNNAMED GATES
# Flattening leaves most gates with names such as _060488_, so a gate takes the unit that most of its
# neighbours on small nets have, as in flow/save_units_image.py. Larger nets (clock, reset, scan
# enable) would blur the units.
set neighbour_net_pins 16
set fixed_rows [concat [dict keys $name_rows] other]
set candidates [dict create]
foreach key $unnamed {
  dict set candidates $key 1
}
set small_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set members [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  if {[llength $members] < 2 || [llength $members] > $neighbour_net_pins} {
    continue
  }
  foreach key $members {
    if {[dict exists $candidates $key]} {
      lappend small_nets $members
      break
    }
  }
}
set voted 0
while {1} {
  set votes [dict create]
  foreach members $small_nets {
    set units {}
    foreach key $members {
      if {[dict exists $unit_of $key] && ![dict exists $candidates $key] && [dict get $unit_of $key] ni $fixed_rows} {
        lappend units [dict get $unit_of $key]
      }
    }
    if {![llength $units]} {
      continue
    }
    foreach key $members {
      if {[dict exists $candidates $key]} {
        foreach unit $units {
          dict incr votes $key,$unit
        }
      }
    }
  }
  if {![dict size $votes]} {
    break
  }
  set best [dict create]
  dict for {vote count} $votes {
    lassign [split $vote ,] key unit
    if {![dict exists $best $key] || [lindex [dict get $best $key] 1] < $count} {
      dict set best $key [list $unit $count]
    }
  }
  dict for {key choice} $best {
    dict set unit_of $key [lindex $choice 0]
    dict unset candidates $key
    incr voted
  }
}

# TABLE
set rows [dict create]
dict for {key unit} $unit_of {
  if {![dict exists $rows $unit]} {
    dict set rows $unit {0 0 0.0 0 0.0}
  }
  lassign [dict get $rows $unit] cells slvt_cells cell_leakage macro_count macro_leakage
  if {[dict get $macros $key]} {
    incr macro_count
    set macro_leakage [expr {$macro_leakage + [dict get $leakage $key]}]
  } else {
    incr cells
    incr slvt_cells [dict get $slvt $key]
    set cell_leakage [expr {$cell_leakage + [dict get $leakage $key]}]
  }
  dict set rows $unit [list $cells $slvt_cells $cell_leakage $macro_count $macro_leakage]
}

set by_leakage {}
dict for {unit fields} $rows {
  if {$unit ni $fixed_rows} {
    lappend by_leakage [list $unit [lindex $fields 2]]
  }
}
set order [lmap entry [lsort -real -decreasing -index 1 $by_leakage] {lindex $entry 0}]
foreach row $fixed_rows {
  if {[dict exists $rows $row]} {
    lappend order $row
  }
}

set format "%-24s %7s %6s %7s %12s %7s %12s"
puts [format $format unit cells slvt slvt_% cell_leak_uW macros macro_leak_uW]
set total {0 0 0.0 0 0.0}
foreach unit $order {
  lassign [dict get $rows $unit] cells slvt_cells cell_leakage macro_count macro_leakage
  set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
  puts [format $format $unit $cells $slvt_cells [format %.1f $share] [format %.3f $cell_leakage] \
    $macro_count [format %.3f $macro_leakage]]
  set total [lmap sum $total value [dict get $rows $unit] {expr {$sum + $value}}]
}
lassign $total cells slvt_cells cell_leakage macro_count macro_leakage
if {!$cells} {
  error "no cell counted in $::env(UNIT_DB)"
}
puts [format $format total $cells $slvt_cells [format %.1f [expr {100.0 * $slvt_cells / $cells}]] \
  [format %.3f $cell_leakage] $macro_count [format %.3f $macro_leakage]]

puts "leakage at $corners from $::env(UNIT_DB), default activity"
puts "fill, tap, tie and decap cells left out: $left_out"
puts "buffers: repair, hold, port and scan buffers named by the flow"
puts "unnamed gates given their neighbours' unit: $voted of [llength $unnamed], the rest in other"
puts "unit_power: $cells cells"
