package require json
source flow/libs.tcl
source flow/boundary_pins.tcl
read_db $::env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl

set block [ord::get_db_block]
set edits [json::json2dict [read [open $::env(ECO_EDITS)]]]

# CONNECTIONS
# Only pins are reconnected. No cell is added, removed, moved or resized, and fill stays, so the
# base layers are those of the base database.
global_route -start_incremental

foreach name [dict get $edits created] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the base database already"
  }
  odb::dbNet_create $block $name
}

set touched [dict create]
set spares {}
foreach connection [dict get $edits connections] {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin_name or net $net_name"
  }
  set old [$iterm getNet]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      if {[$changed isDoNotTouch]} {
        $changed setDoNotTouch 0
        lappend spares $changed
      }
      dict set touched [$changed getName] $changed
    }
  }
  $iterm disconnect
  $iterm connect $net
}
foreach object $spares {
  $object setDoNotTouch 1
}
puts "eco: [llength [dict get $edits connections]] pins reconnected, [llength [dict get $edits created]] new nets,\
  [dict size $touched] nets to route"

# ROUTING
# Touched nets lose their wires, and so do nets with a wire cut on a grid line inside a pin (see
# boundary_pins.tcl).
lassign [boundary_pin_nets $block] boundary boundary_hits
set touched [dict merge $touched $boundary]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again ([dict size $boundary] for a pin across a worker edge)"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_BUILD_DIR)/reports/eco_route_drc.rpt -verbose 1
lassign [boundary_pin_nets $block] boundary boundary_hits
puts "eco: after routing, [dict size $boundary] nets with a pin across a worker edge"

global_connect
write_db $::env(ECO_BUILD_DIR)/7_final.odb
write_def $::env(ECO_BUILD_DIR)/7_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_BUILD_DIR)/7_final.spef
