read_db $::env(SCAN_DB)

# Tap, filler and decap cells have only supply pins and no simulation model, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [join $physical { }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
