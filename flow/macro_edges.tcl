# Routing keep-out along the cell macros' east edges, from global route to
# the end of detailed route.
#
# The cell macros' M4 obstruction stops 0.1 um short of their east edge,
# where they have no signal pin; only the ends of their M4 supply rails reach
# 0.052 um past the obstruction. Where an M5 strap pair of the grid starts
# less than 1 um east of the edge, the gap between the edge and the pair
# holds one or two M5 tracks, yet global route counted the strip and the gap
# as capacity and dropped nets from M6 over the macro into them. The last
# layouts' detailed routes kept 15 to 22 violations there from round 20 on:
# M4 spacing in the strip and at the edge, M5 shorts to the VDD strap and
# M6 shorts between the vias down, all along the east edge of cell macro 8,
# where the traffic over the macro ends.
#
# The keep-out closes M4 from the obstruction's end to the far side of such
# a strap pair, and M5 from the edge to the same place, over the macro's
# height. M6 and above stay open over it. route.tcl takes the keep-outs out
# again before it writes the routed database.

proc close_macro_edges {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "the grid has no M5 straps to keep the macro edges clear of"
  }

  set made {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
      error "macro [$inst getName] is not in R0"
    }
    set east -1
    foreach obs [$master getObstructions] {
      if {[$obs getTechLayer] eq $m4 && [$obs xMax] > $east} {
        set east [$obs xMax]
      }
    }
    set pin_east -1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach geom [$mpin getGeometry] {
          if {[$geom getTechLayer] eq $m4 && [$geom xMax] > $pin_east} {
            set pin_east [$geom xMax]
          }
        }
      }
    }
    if {$east < 0 || $pin_east > $east} continue
    set bbox [$inst getBBox]
    set edge [$bbox xMax]
    set far $edge
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= $edge && $x0 < $edge + $reach && $y0 < [$bbox yMax] && $y1 > [$bbox yMin]} {
        set far [expr {max($far, $x1)}]
      }
    }
    if {[$bbox xMin] + $east < $far} {
      lappend made [odb::dbObstruction_create $block $m4 \
        [expr {[$bbox xMin] + $east}] [$bbox yMin] $far [$bbox yMax]]
    }
    if {$far > $edge} {
      lappend made [odb::dbObstruction_create $block $m5 $edge [$bbox yMin] $far [$bbox yMax]]
    }
  }
  puts "macro edges: [llength $made] keep-outs on M4 and M5"
  return $made
}

# every keep-out on M4 and M5; the floorplan and the grid make no other
# routing obstruction
proc open_macro_edges {} {
  set block [ord::get_db_block]
  set opened 0
  foreach obs [$block getObstructions] {
    if {[[$obs getBBox] getTechLayer] ni [list [[[ord::get_db] getTech] findLayer M4] \
                                             [[[ord::get_db] getTech] findLayer M5]]} continue
    odb::dbObstruction_destroy $obs
    incr opened
  }
  puts "macro edges: $opened keep-outs opened"
}
