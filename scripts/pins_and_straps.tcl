read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN SPANS BY EDGE
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 2 * $dbu} {
        set edge west
        set position $y
      } elseif {$x >= [$die xMax] - 2 * $dbu} {
        set edge east
        set position $y
      } elseif {$y >= [$die yMax] - 2 * $dbu} {
        set edge north
        set position $x
      } else {
        set edge south
        set position $x
      }
      dict lappend spans "$edge $layer" $position
    }
  }
}
dict for {key positions} $spans {
  set positions [lsort -integer $positions]
  puts [format "pins %s %d from %.1f to %.1f um" $key [llength $positions] \
    [expr {double([lindex $positions 0]) / $dbu}] [expr {double([lindex $positions end]) / $dbu}]]
}

# TOP STRAPS
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach layer {M8 M9} {
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr count
        }
      }
    }
    if {$count} {
      puts "straps [$net getName] $layer $count"
    }
  }
}
