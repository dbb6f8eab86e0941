# the release-record array's 10 um bins, counted from the core's origin:
# those in which the array's registers are more than half of the flops
proc record_bins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  array set flops {}
  array set records {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set key "[expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]"
    incr flops($key)
    if {[string match buffer_manager.g_record* [$inst getName]]} {
      incr records($key)
    }
  }
  set bins {}
  foreach key [array names records] {
    if {2 * $records($key) > $flops($key)} {
      lassign [split $key ,] column row
      set x [expr {[$core xMin] + $column * $bin}]
      set y [expr {[$core yMin] + $row * $bin}]
      lappend bins [list $x $y [expr {min($x + $bin, [$core xMax])}] [expr {min($y + $bin, [$core yMax])}]]
    }
  }
  if {![llength $bins]} {
    error "no bin of the release-record array found"
  }
  return $bins
}
