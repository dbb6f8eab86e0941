# Grid stacks beside the cell macros' east edges, removed ahead of detailed
# route.
#
# Every M5 strap meets the M8 mesh twice in 10 um through a stack (V5, an M6
# pad of 0.21 x 0.44 um, V6, V7; grid.tcl, add_pdn_connect M5 M8), besides
# its V5 connects to the M6 straps every 5.4 um. Where a strap pair starts
# less than 1 um east of a cell macro's edge (cell macros 7 and 8 of both
# banks), the M6 routes over the macro end at the pair, since the keep-outs
# of macro_edges.tcl close M4 and M5 between the edge and the pair's far
# side. The detailed route with those keep-outs left 6 violations from round
# 32 to 42, all on M6 at the stacks' M6 pads east of cell macro 8: wires on
# the tracks next to the pads, and two shorts between signal wires beside
# them.
#
# Over such a macro's height, those straps keep only their V5 connects to
# the M6 straps, which join the M7 straps and the mesh elsewhere; their
# stacks to M8 (the vias, and the pads that the grid adds to meet M6's
# minimum area) go. The power check at sign-off reads the grid as routed.

proc remove_macro_edge_stacks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      lappend edges [list [$bbox xMax] [$bbox yMin] [$bbox yMax]]
    }
  }
  if {![llength $edges]} {
    error "the block has no macros"
  }

  set removed 0
  set kept 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no supply net $name"
    }
    # the net's straps on M5, M6 and M7
    set straps [dict create $m5 {} $m6 {} $m7 {}]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend boxes $box
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[dict exists $straps $layer]} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # the net's M5 straps that start within reach east of a macro's edge,
    # with the macro's height
    set windows {}
    foreach strap [dict get $straps $m5] {
      lassign $strap x0 y0 x1 y1
      foreach edge $edges {
        lassign $edge ex ey0 ey1
        if {$x0 >= $ex && $x0 < $ex + $reach && $y0 < $ey1 && $y1 > $ey0} {
          lappend windows [list $x0 $ey0 $x1 $ey1]
        }
      }
    }
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      set inside {}
      foreach box $boxes {
        if {[$box xMin] < $wx0 - 10 || [$box xMax] > $wx1 + 10} continue
        if {[$box yMin] < $wy0 || [$box yMax] > $wy1} continue
        lappend inside $box
      }
      foreach box $inside {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set lower [$via getBottomLayer]
          set upper [$via getTopLayer]
          # a connect to a strap of the upper layer stays (M5 to the M6
          # straps; M6 or M7 to an M7 strap)
          set on_strap 0
          set layer [expr {$upper eq $m6 ? $m6 : ($upper eq $m7 || $lower eq $m7 ? $m7 : "")}]
          if {$layer ne ""} {
            foreach s [dict get $straps $layer] {
              lassign $s sx0 sy0 sx1 sy1
              if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1 && [$box yMin] >= $sy0 && [$box yMax] <= $sy1} {
                set on_strap 1
              }
            }
          }
          if {$on_strap || $lower ni [list $m5 $m6 $m7]} {
            incr kept
            continue
          }
        } elseif {[$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    puts "macro edge stacks: $name [llength $windows] straps"
  }
  puts "macro edge stacks: $removed via and pad shapes removed, $kept connects kept"
  if {$removed == 0} {
    error "no stack found beside a macro edge; the grid or the floorplan has changed"
  }
  return $removed
}
