# PINS REACHED ACROSS A ROUTER WORKER'S EDGE
# The detailed router cuts every wire where it crosses the edge of one of its workers, and those
# edges lie on the global-route cell grid. When such a cut falls inside a pin's shape (the scan
# flops' SE and SI pins hold an M2 strip that reaches past their M1 access points), a later router
# pass whose worker begins at that grid line finds the wire's end on the pin, takes the pin into the
# worker, and stops with DRT-1231 ("pin does not have access point") when none of the pin's access
# points lies inside that worker. This is what stopped runs R3 and R5 in the ECO stage, on pins of
# flops that the repair had not touched.
#
# boundary_pin_nets returns, for every signal net with such a wire end or via on a grid line inside
# a pin of its own with all of the pin's access points on one side of that line, a dict from net name to net; its wires are
# then destroyed and routed again from the pin's access points. Each hit is also returned as a line
# for the log.
# A pin's stored access points, placed. They are kept in the master's coordinates. A macro's pins
# have none stored (the router keeps its own); the centre of the pin's shapes stands for them, which
# for the SRAMs' 24 nm square pins is where the router reaches them.
proc access_points {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] px py
    switch [$inst getOrient] {
      R0 { lappend points [list [expr {[$box xMin] + $px}] [expr {[$box yMin] + $py}]] }
      MX { lappend points [list [expr {[$box xMin] + $px}] [expr {[$box yMax] - $py}]] }
      MY { lappend points [list [expr {[$box xMax] - $px}] [expr {[$box yMin] + $py}]] }
      R180 { lappend points [list [expr {[$box xMax] - $px}] [expr {[$box yMax] - $py}]] }
      default { error "access_points: orientation [$inst getOrient] of [$inst getName] not handled" }
    }
  }
  if {![llength $points]} {
    set bbox [$iterm getBBox]
    lappend points [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  }
  return $points
}

proc boundary_pin_nets {block} {
  set grid [$block getGCellGrid]
  set on_x [dict create]
  set on_y [dict create]
  foreach x [$grid getGridX] { dict set on_x $x 1 }
  foreach y [$grid getGridY] { dict set on_y $y 1 }
  set nets [dict create]
  set hits {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # Wire ends and via centres on a grid line, by layer.
    set points {}
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      # 0 path start, 4 point, 5 point with extension, 6 and 7 vias (block and technology)
      if {$op == 0 || $op == 4 || $op == 5 || $op == 6 || $op == 7} {
        lassign [$decoder getPoint] x y
        if {[dict exists $on_x $x] || [dict exists $on_y $y]} {
          lappend points [list $x $y [[$decoder getLayer] getName]]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set aps [access_points $iterm]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set name [$layer getName]
        foreach point $points {
          lassign $point x y pl
          if {$pl ne $name || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
            continue
          }
          # A worker that begins or ends on this grid line holds at least one access point of the
          # pin unless all of them lie beyond the line.
          set west 0; set east 0; set south 0; set north 0
          foreach ap $aps {
            lassign $ap ax ay
            if {$ax <= $x} { set west 1 }
            if {$ax >= $x} { set east 1 }
            if {$ay <= $y} { set south 1 }
            if {$ay >= $y} { set north 1 }
          }
          if {!([dict exists $on_x $x] && !($west && $east)) && !([dict exists $on_y $y] && !($south && $north))} {
            continue
          }
          dict set nets [$net getName] $net
          lappend hits "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name $x $y"
        }
      }
    }
  }
  return [list $nets $hits]
}
