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
# M3 left the north pin strip overflowing.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The run goes on with overflow left, so that the congestion report and the
# database show where it is; the detailed router is started only without it.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(REPORTS)/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $::env(REPORTS)/5_1_grt

# repair with wires from the global route
global_route -start_incremental
repair_design
# Setup is left as the tree's repair made it: what fails there needs the
# RTL, and a repair pass at three corners costs more than the router here.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/5_1_grt_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_timing_summary $::env(REPORTS)/5_2_grt_repair

# antennas
# ASAP7 has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $::env(REPORTS)/5_route_antennas_grt.txt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

write_db $::env(BUILD)/5_1_grt.odb
