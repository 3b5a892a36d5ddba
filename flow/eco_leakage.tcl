# LEAKAGE RECOVERY BY VT SWAP
# An LVT cell leaks about ten times an RVT one, and an SLVT cell ten times an LVT one. The twins
# share footprint and pins, so a swap keeps every wire and needs no route. Only combinational cells
# off the clock network are swapped: registers, clock gates, clock and delay cells, ties and spares
# keep their masters. A slower data cell only adds hold margin, so hold is left to the FF sessions
# before this one, which it cannot undo.

proc vt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master match stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master match stem]} {
    return ${stem}R
  }
  return ""
}

proc swap_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL|HB|TIE|FILL|DECAP|TAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[vt_twin $master] ne ""}]
}

proc cell_slack {cell} {
  set worst inf
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc take_back {swapped_name cell} {
  upvar $swapped_name swapped
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $swapped $name]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
  dict unset swapped $name
  return 1
}

proc recover_leakage {threshold floor violators_report} {
  # The slacks are all read before the first swap, since each swap makes the next read time the
  # design again.
  set db [ord::get_db]
  set chosen {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[swap_candidate $inst]} {
      set slack [cell_slack $cell]
      if {$slack ne "inf" && $slack >= $threshold} {
        lappend chosen $inst
      }
    }
  }
  set swapped [dict create]
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [vt_twin $master]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      dict set swapped [$inst getName] $master
    }
  }
  puts "leakage recovery: [dict size $swapped] cells swapped to a higher Vt at over $threshold ps of setup slack"

  # Each path that the swap took under the floor gets its swapped cells back, until none is left.
  set reverted 0
  for {set round 0} {$round < 20} {incr round} {
    set back 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          incr back [take_back swapped [get_cells -of_objects $pin]]
        }
      }
    }
    incr reverted $back
    if {!$back} {
      break
    }
  }

  # A weaker driver can miss the slew or capacitance limit, so the drivers of such nets get their
  # masters back.
  for {set round 0} {$round < 5} {incr round} {
    sta::redirect_file_begin $violators_report
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set channel [open $violators_report]
    set lines [split [read $channel] \n]
    close $channel
    set back 0
    foreach line $lines {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line match name]} {
        continue
      }
      foreach pin [get_pins -quiet $name] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          incr back [take_back swapped [get_cells -of_objects $driver]]
        }
      }
    }
    incr reverted $back
    if {!$back} {
      break
    }
  }
  puts "leakage recovery: $reverted swaps taken back, [dict size $swapped] kept"
  return [dict size $swapped]
}
