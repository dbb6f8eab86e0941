source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(BUILD)/4_cts.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_constraints $::env(SDC)

# global route
# Signals run on M2 to M7, the tree on M5 to M7. M2 is derated most, which
# keeps the detailed router's work short; a derate of 0.45 there and 0.3 on
# M3 left the north pin strip overflowing. M5 to M7 carry no cell pins and
# keep only a small reserve. Over the cell macros M6 is the one horizontal
# layer, and at 0.2 the columns over macros 7 and 8 overflowed.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.05 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The run goes on with overflow left, so that the congestion report and the
# database show where it is.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(REPORTS)/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $::env(REPORTS)/5_1_grt

# No repair here. In incremental mode repair_design had the router re-route
# the crowded neighbourhood of every repeater it placed
# (GlobalRouter::updateDirtyRoutes from ensureWireParasitic), and on this
# layout it ran 30 minutes without ending its first pass. Slew, setup and
# hold on routed parasitics are repaired on the routed database (make eco).

# antennas
# ASAP7 has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $::env(REPORTS)/5_route_antennas_grt.txt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

write_db $::env(BUILD)/5_1_grt.odb
