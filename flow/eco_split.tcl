# LONG NETS SPLIT
# The resizer judges slew on its own wire estimate, which read run R10's scan enable nets under the
# limit where the extracted parasitics put them up to 7.5 ps over at FF, so repair_design left them.
# A net with a load pin still over the limit is split: a buffer placed among the half of its loads
# farthest from the driver takes them over.
proc split_slew_nets {block report buffer_cell} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set nets [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line match name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $name for the slew miss at $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  close $channel

  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
    }
    if {[llength $loads] < 4} {
      continue
    }
    set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set sx 0
    set sy 0
    foreach load $far {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sx) / [llength $far] / $dbu}] [expr {double($sy) / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins [lmap load $far {lindex $load 3}] \
      -location $location -buffer_name split_${name} -net_name split_${name}_far
    puts "split $name: [llength $far] of [llength $loads] loads behind a $buffer_cell at $location"
    incr count
  }
  return $count
}
