source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Hold repair in shift mode, after the functional repair of cts.tcl.
# scan_clk drives all three trees through the OCC multiplexers in shift
# mode, so a path between domains, which functional mode leaves to its
# crossing scheme, is timed for hold from one tree to the other. OpenSTA
# keeps a scan flop's D arcs with scan_en at 1, and sign-off found 831 such
# misses at FF, worst -49.9 ps into the synchronizers' first stages
# (runs/signoff-4.rst). One session holds one mode's constraints.

read_db $::env(BUILD)/4_cts_func.odb
set_dont_use $dont_use
source [file join [file dirname [info script]] estimates.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# scan_en held at 1 holds every clock gate's test enable, and OpenSTA then
# passes no edge through the gates. Both scan_en and test_mode are left
# free, so the shift paths (SI) and the functional paths (D) are both
# timed, and the clock multiplexers are held on scan_clk at their select
# pins instead.
rename ::sta::set_case_analysis_cmd ::sta::set_case_analysis_now
proc ::sta::set_case_analysis_cmd {pin value} {
  if {[get_full_name $pin] ni {scan_en test_mode}} {
    ::sta::set_case_analysis_now $pin $value
  }
}
read_constraints [file join [file dirname [info script]] .. constraints shift.sdc]
rename ::sta::set_case_analysis_cmd {}
rename ::sta::set_case_analysis_now ::sta::set_case_analysis_cmd
set muxes [get_cells -hierarchical *mux_gate -filter "ref_name =~ AO22*"]
if {[llength $muxes] != 3} {
  error "[llength $muxes] clock multiplexers found, 3 expected"
}
set_case_analysis 0 [get_pins -of_objects $muxes -filter "lib_pin_name == A2"]
set_case_analysis 1 [get_pins -of_objects $muxes -filter "lib_pin_name == B2"]
# Delay on a port path here costs the functional setup, which this session
# cannot see: the xbar inputs reach their gates' enables in one core_clk
# cycle. The port budgets' hold in shift mode is not repaired here, and
# sign-off still times it.
set_false_path -hold -from [all_inputs]
estimate_parasitics -placement
report_hold_summary $::env(REPORTS)/4_cts_shift_before

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $dont_use
source [file join [file dirname [info script]] padding.tcl]
if {[catch detailed_placement]} {
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_hold_summary $::env(REPORTS)/4_cts_shift_after
write_db $::env(BUILD)/4_cts.odb
