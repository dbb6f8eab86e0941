# Wire capacitance of sampled signal nets under three sources: the
# placement estimate (set_wire_rc), the global-route estimate (per-layer
# values along the guides) and the extracted SPEF; with the worst setup
# slack at SS under each. Writes OUT (tab-separated) for
# scripts/rc_correlation.py.
# env: ODB (routed database with guides), SPEF, SDC, OUT; optional EVERY
# (sample one net in EVERY, default 10)
source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
foreach name {ODB SPEF SDC OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints $::env(SDC)
set scene [sta::find_scene SS]
set every [expr {[info exists ::env(EVERY)] ? $::env(EVERY) : 10}]

set nets {}
set index 0
foreach net [get_nets *] {
  if {[incr index] % $every} continue
  lappend nets $net
}
# wire capacitance in fF of each net, in the order of NETS
proc wire_caps {nets scene} {
  lmap net $nets {
    format %.4f [expr {1e15 * [$net wire_capacitance $scene max]}]
  }
}
proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes SS] 0]
  if {$path eq ""} {
    error "no setup path"
  }
  return [format %.1f [sta::time_sta_ui [$path slack]]]
}
estimate_parasitics -placement
set placement [wire_caps $nets $scene]
puts "worst setup at SS, placement estimate: [worst_setup] ps"
estimate_parasitics -global_routing
set global [wire_caps $nets $scene]
puts "worst setup at SS, global-route estimate: [worst_setup] ps"
read_spef -corner SS $::env(SPEF)
set extracted [wire_caps $nets $scene]
puts "worst setup at SS, extracted: [worst_setup] ps"

set out [open $::env(OUT) w]
puts $out "net\tfanout\tpin_fF\tplacement_fF\tglobal_fF\textracted_fF"
foreach net $nets p $placement g $global e $extracted {
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set pins [format %.4f [expr {1e15 * [$net pin_capacitance $scene max]}]]
  puts $out "[get_full_name $net]\t$fanout\t$pins\t$p\t$g\t$e"
}
close $out
puts "[llength $nets] nets written to $::env(OUT)"
