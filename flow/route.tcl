source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(BUILD)/5_1_grt.odb
set_dont_use $dont_use
source $platform/setRC.tcl

# detailed route
# Signals on M2 to M7, as in global route; the router reaches the cells' M1
# pins from M2. The router runs to its default limit of 64 rounds. Ten
# rounds left 9 violations on the record-gate copies, all on M3 next to the
# grid's via stacks, while each of the last rounds took 6 to 20 s.
set_routing_layers -signal M2-M7 -clock M5-M7

# The cell macros' M4 obstruction stops 0.1 um short of their east edge.
# No signal pin lies there; only the ends of the M4 supply rails reach
# 0.052 um past the obstruction, which leaves no room for a wire and its
# spacing. The last layout's route kept 15 M4 spacing violations along the
# east edge of both cell macros 8 from round 21 on. The strip is closed on
# M4 for the route and opened again before the database is written; the
# west strip holds the signal pins and stays open.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set strips {}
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
  if {$east < 0 || $east >= [$master getWidth] || $pin_east > $east} continue
  set bbox [$inst getBBox]
  lappend strips [odb::dbObstruction_create $block $m4 \
    [expr {[$bbox xMin] + $east}] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
puts "closed the M4 strip at the east edge of [llength $strips] macros"
# The violation report is written after every round, so that a run
# stopped early still shows where its violations are.
set route_args [list -verbose 1 -droute_end_iter 64 \
  -output_drc $::env(REPORTS)/5_route_drc.rpt -drc_report_iter_step 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS)/5_route_antennas.txt

# What the router leaves is reported and judged at sign-off; the database is
# written either way, so that the later stages and sign-off can run.
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
set out [open $::env(REPORTS)/5_route_result.txt w]
puts $out "violations $violations"
puts $out "all_nets_routed $routed"
close $out
if {$violations > 0} {
  puts "WARNING detailed route left $violations violations, see $::env(REPORTS)/5_route_drc.rpt"
}
if {!$routed} {
  puts "WARNING some nets are not routed"
}
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
report_design_area
write_db $::env(BUILD)/5_route.odb
