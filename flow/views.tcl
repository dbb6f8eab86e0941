source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
suppress_message STA 1111
set libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x28.lib]
foreach vt {LVT RVT SLVT} {
  foreach file [list SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libs $lib_dir/asap7sc7p5t_$file
    if {$corner ne "SS"} {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
}
define_scene $corner -liberty $libs

read_db $::env(BUILD)/6_final.odb
read_spef -corner $corner $::env(BUILD)/6_final.spef

# The model is read from the SDC without its driving cells, which
# write_timing_model would count into every arc, the clocks' too. The case
# on test_mode waits until the port budgets have measured the tree, since
# OpenSTA passes no edge through a clock gate that it holds open.
set ::clock_tree_built 1
set ::test_mode_case {}
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_skipped
proc ::sta::set_drive_cell_cmd {args} {}
rename ::sta::set_case_analysis_cmd ::sta::set_case_analysis_now
proc ::sta::set_case_analysis_cmd {pin value} {
  if {[get_full_name $pin] eq "test_mode"} {
    lappend ::test_mode_case $pin $value
  } else {
    ::sta::set_case_analysis_now $pin $value
  }
}
read_constraints constraints/func.sdc
rename ::sta::set_case_analysis_cmd {}
rename ::sta::set_case_analysis_now ::sta::set_case_analysis_cmd
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_skipped ::sta::set_drive_cell_cmd
foreach {pin value} $::test_mode_case {
  ::sta::set_case_analysis_cmd $pin $value
}
free_held_gates

set views $::env(BUILD)/views
file mkdir $views
write_timing_model -scene $corner -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

# corner-free views, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  file copy -force $::env(BUILD)/6_final.v $views/$::env(TOP).v
  file copy -force $::env(BUILD)/6_final.spef $views/$::env(TOP).spef
}
