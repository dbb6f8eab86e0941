source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $::env(BUILD)/$stage.odb
set_dont_use $dont_use
source [file join [file dirname [info script]] estimates.tcl]
read_constraints constraints/$mode.sdc
free_held_gates
estimate_parasitics -placement

check_constrained
report_timing_summary $::env(REPORTS)/${stage}_$mode

# cell counts by threshold, taps and macros aside
set block [ord::get_db_block]
array set count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  incr count($vt)
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set out [open $::env(REPORTS)/${stage}_cells.txt w]
puts $out [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $cells $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $cells}]]
close $out
