# Own trunk: an H-tree of SLVT buffers for each functional clock, from the
# OCC beside the clock port to the centre of the core and down by halves to
# 32 leaves of about 40 x 40 um. The root's registers move onto their leaf's
# net; its clock gates move onto a tap of their own at the leaf, fed from
# the trunk node three levels up, so that a gate and the tree below it start
# earlier than the registers beside it. A gate with up to 8 registers
# inside 40 um (half perimeter) drives them itself, as an ICGx4 above 4, and
# a gate with up to 32 inside 80 um drives one buffer at their centre. The
# tree builder then makes only the local trees: below each leaf and tap,
# below every other clock gate, the cfg_clk tree and the macro branches.
# The tree builder's trees of two levels of BUFx16f below the 128
# release-record gates had packed 96 to 98 % of two 10 um bins beside the
# gates. Gates of up to 32 registers within 80 um once
# drove their own: an ICGx4 with 20 to 33 registers gave up to 202 ps of
# clock-pin slew at TT on the routed layout, against the limit of 60.
#
# Sourced by cts.tcl after the clock gate copies; sets clk_nets, the nets
# for clock_tree_synthesis -clk_nets.

namespace eval trunk {
  variable depth 5
  variable gate_up 3
  variable small_gate 8
  variable small_span 40.0
  variable local_gate 32
  variable local_span 80.0
  variable master BUFx16f_ASAP7_75t_SL

  proc buffer {name x y parent} {
    variable master
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    return $net
  }

  proc is_gate {iterm} {
    return [string match ICG* [[[$iterm getInst] getMaster] getName]]
  }

  # A node at the centre of BOX drives its two halves, or at depth 0 the
  # SINKS ({iterm x y}) in BOX; CHAIN holds the nets above. Returns the
  # nets that the tree builder is to buffer.
  proc node {name box sinks depth parent chain} {
    variable gate_up
    lassign $box x0 y0 x1 y1
    if {![llength $sinks]} {
      return {}
    }
    set net [buffer $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $parent]
    lappend chain $net
    if {$depth == 0} {
      set gates {}
      foreach entry $sinks {
        set iterm [lindex $entry 0]
        if {[is_gate $iterm]} {
          lappend gates $iterm
        } else {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set leaves [list $net]
      if {[llength $gates]} {
        set up [lindex $chain [expr {max(0, [llength $chain] - 1 - $gate_up)}]]
        set tap [buffer ${name}g [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $up]
        foreach iterm $gates {
          $iterm disconnect
          $iterm connect $tap
        }
        lappend leaves $tap
      }
      return $leaves
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      set axis 1
      set mid [expr {($x0 + $x1) / 2}]
      set boxes [list [list $x0 $y0 $mid $y1] [list $mid $y0 $x1 $y1]]
    } else {
      set axis 2
      set mid [expr {($y0 + $y1) / 2}]
      set boxes [list [list $x0 $y0 $x1 $mid] [list $x0 $mid $x1 $y1]]
    }
    set halves [list {} {}]
    foreach entry $sinks {
      set side [expr {[lindex $entry $axis] < $mid ? 0 : 1}]
      lset halves $side [concat [lindex $halves $side] [list $entry]]
    }
    set leaves {}
    foreach side {0 1} {
      lappend leaves {*}[node $name$side [lindex $boxes $side] [lindex $halves $side] [expr {$depth - 1}] $net $chain]
    }
    return $leaves
  }

  proc build {root name} {
    variable depth
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set sinks {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set leaves [node $name [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $sinks $depth $root {}]
    puts "trunk $name: [llength $sinks] sinks, [llength $leaves] leaf and gate taps"
    return $leaves
  }

  # true for a gate whose few registers lie close together; it is made an
  # ICGx4 above 4 registers
  proc drives_itself {gate net} {
    variable small_gate
    variable small_span
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $xs]
    if {!$count || $count > $small_gate} {
      return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $small_span} {
      return 0
    }
    if {$count > 4} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    }
    return 1
  }

  # true for a gate of up to 32 registers inside 80 um, which gets one
  # buffer at their centre, sized for their pins and wire
  proc one_buffer {gate net} {
    variable local_gate
    variable local_span
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads {}
    set xs {}
    set ys {}
    set pins 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads $iterm
      lappend xs $x
      lappend ys $y
      set pins [expr {$pins + [pin_capacitance $iterm]}]
    }
    set count [llength $loads]
    if {!$count || $count > $local_gate} {
      return 0
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $local_span} {
      return 0
    }
    set load [expr {$pins + 0.2 * $span}]
    foreach {name limit} $::leaf_sizes {
      if {$load <= $limit} break
    }
    set cell [[ord::get_db] findMaster $name]
    set buffer [odb::dbInst_create $block $cell "[$gate getName]_local"]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / $count - [$cell getWidth] / 2)}] \
      [expr {int([tcl::mathop::+ {*}$ys] / $count - [$cell getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block "[$gate getName]_local_net"]
    $local setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    return 1
  }
}

set clk_nets {}
foreach root [list $core_root $link_root] name {core_trunk link_trunk} {
  lappend clk_nets {*}[lmap net [trunk::build $root $name] {$net getName}]
}
lappend clk_nets [$cfg_root getName]
set self_driven 0
set one_buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || $net eq $core_root || $net eq $link_root} continue
  if {[trunk::drives_itself $inst $net]} {
    incr self_driven
  } elseif {[trunk::one_buffer $inst $net]} {
    incr one_buffered
  } else {
    lappend clk_nets [$net getName]
  }
}
foreach name [dict keys $branches] {
  lappend clk_nets "${name}_net"
}
set clk_nets [lsort -unique $clk_nets]
puts "nets for the tree builder: [llength $clk_nets]; gates that drive their registers: $self_driven; gates with one buffer: $one_buffered"
