# Wire parasitics for the placement estimate (estimate_parasitics
# -placement), used by placement, the clock-tree stage and the placement
# reports.
#
# The kit's values (the platform's setRC.tcl) come first: per-layer
# resistance and capacitance, which the global-route estimate and the
# extraction of the routed layout read, and the vias.
#
# The signal wire value is then raised by 1.3 times. On the routed layout
# of the last full build (runs/rc-1.rst), extracted wire capacitance of
# 15,796 sampled signal nets fitted 1.290 times the placement estimate
# (least squares, -0.14 fF), from 1.03 on nets under 1 fF to 1.53 on nets
# over 30 fF: the placement estimate is a Steiner length, and the routes
# are longer (detours around congestion and macros, layer changes). Worst
# setup at SS read -110.5 ps on the placement estimate and -327.1 ps
# extracted on the same layout, so repair at placement and after the tree
# stopped short of what routing needed. The resistance is raised by the
# same factor, since the same extra length carries it; it was not fitted.
#
# Clock wires keep their own setting in the clock-tree stage
# (set_wire_rc -clock -layer M5).
source $platform/setRC.tcl

# The kit's signal values, read from its setRC.tcl, times the factor; a
# kit without that line stops the stage.
proc estimates_signal_rc {setrc scale} {
  set kit [open $setrc]
  set text [read $kit]
  close $kit
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} \
          $text -> resistance capacitance]} {
    error "estimates.tcl: no signal wire values in $setrc"
  }
  set resistance [expr {$resistance * $scale}]
  set capacitance [expr {$capacitance * $scale}]
  puts "estimates: signal wires [format %.4e $resistance] per um,\
    [format %.4e $capacitance] per um ($scale times the kit's)"
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}
estimates_signal_rc $platform/setRC.tcl 1.3
