source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(BUILD)/3_place.odb
set_dont_use $dont_use
source [file join [file dirname [info script]] estimates.tcl]
# tree wires run on M5 and above
set_wire_rc -clock -layer M5
read_mode_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# midway between early and late arrival of a rising clock at PIN in one scene, in ps
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] && $name eq $scene} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer goes beside LOAD's instance, between LOAD and its net.
proc insert_before {load name {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[[$load getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set between [odb::dbNet_create $block "${name}_net"]
  $between setSigType CLOCK
  $load disconnect
  $load connect $between
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $between
  return $buffer
}

# The clock tree is the project's own trunk with local trees from the tree
# builder below it (trunk.tcl), or the tree builder's alone.
set own_trunk 1

# tree
# The tree builder would balance the macros' clock pins with the flops, and
# the OCC controllers' own flops too, which clock straight off the ports.
# Both come off their nets here and go back once the tree is built.
proc clock_pins {inst} {
  return [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock == 1"]
}

proc find_root {pattern master output} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern ($master)"
  }
  return [[lindex $found 0] findITerm $output]
}

set core_root [[find_root *core_occ* ICG* GCLK] getNet]
set link_root [[find_root *link_occ* ICG* GCLK] getNet]
set cfg_root [[find_root *cfg*mux* AO22* Y] getNet]
puts "tree roots: [$core_root getName] [$link_root getName] [$cfg_root getName]"

# clock port buffers
# Each functional clock port drives one buffer above its pin, and the buffer
# drives the OCC's mux and the OCC's own flops, so that no register or mux
# input hangs on the port.
set core_box [$block getCoreArea]
foreach port {core_clk link_clk} {
  set net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "${port}_port_buffer"]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core_box yMin] + 2 * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

set held {}
set nets {}
foreach port {core_clk link_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set buffer [$block findInst ${port}_port_buffer]
  if {$buffer ne "NULL"} {
    set net [[$buffer findITerm Y] getNet]
  }
  lappend nets $net
}
foreach net [list $core_root $link_root] {
  lappend nets [[[[driver_of $net] getInst] findITerm CLK] getNet]
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(ICG|AO22|BUF)} [[$inst getMaster] getName]]} continue
    if {[get_property [pin_of $iterm] is_clock]} {
      lappend held [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "OCC flops off the tree: [llength $held]"

# Each net's macro pins get a tree of their own, built as a clock of its
# own from a head buffer beside the net's driver and joined to the net once
# built. Every pin has a buffer beside it, which hides its 25 fF from the
# tree builder.
set head_master [$db findMaster BUFx8_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set branches {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set data [lmap pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input && is_clock == 0"] {get_full_name $pin}]
  set sources [get_fanin -to $data -flat -startpoints_only]
  set box [$inst getBBox]
  foreach pin [clock_pins $inst] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # nets take a suffix of their own: a net and an instance of one name
    # make a netlist that Verilog tools refuse
    set name "[$net getName]_macros"
    set branch [$block findNet "${name}_net"]
    if {$branch eq "NULL"} {
      set head [odb::dbInst_create $block $head_master $name]
      $head setLocation {*}[[[driver_of $net] getInst] getLocation]
      $head setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$head findITerm Y] connect $branch
      dict set branches $name [list $net {}]
      create_clock -name $name -period 941 [get_pins $name/Y]
    }

    set tap_name "[$inst getName]_[[$iterm getMTerm] getName]_tap"
    set tap [odb::dbInst_create $block $tap_master $tap_name]
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - 3 * $dbu - [$tap_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + 3 * $dbu}]
    }
    $tap setLocation $x [$pin_box yMin]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "${tap_name}_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$tap findITerm A] connect $branch
    $iterm disconnect
    $iterm connect $tap_net
    dict set branches $name [list $net [concat [lindex [dict get $branches $name] 1] [list [list $iterm $sources]]]]
    incr macro_pins
  }
}
puts "macro clock pins on trees of their own: $macro_pins"

# clock gate copies
# A gate whose registers spread across the die (the crossbar input and column
# registers, the transmit data) would need a deep tree of its own below it.
# It gets one copy for each group of about 64 registers, at the group's
# centre, so that the copies sit one level down the main tree. The groups
# come from a few rounds of k-means on the clock pins' positions.
# A small gate whose registers spread far gets copies too, one for every
# 40 um of their extent: the 128 release-record gates (23 registers each,
# spread over 112 um) all sat at nearly the same centre, and their trees
# crowded one window of the core past routing.
set group_size [expr {$own_trunk ? 32 : 64}]
set group_extent [expr {40 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    lappend points [list $x $y]
  }
  set count [llength $sinks]
  if {!$count} continue
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1.5 * $group_size && $extent <= 2 * $group_extent} continue
  set groups [expr {max(int(ceil($count / double($group_size))), min($count / 4, int($extent / $group_extent)))}]
  if {$groups < 2} continue

  set order [lsort -integer -indices -index 0 $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $points [lindex $order [expr {int(($group + 0.5) * $count / $groups)}]]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $groups {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set group 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set indices [lindex $members $group]
      if {![llength $indices]} {
        lappend next [lindex $centres $group]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach index $indices {
        lassign [lindex $points $index] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend next [list [expr {$sum_x / [llength $indices]}] [expr {$sum_y / [llength $indices]}]]
    }
    set centres $next
  }

  for {set group 0} {$group < $groups} {incr group} {
    set indices [lindex $members $group]
    if {![llength $indices]} continue
    lassign [lindex $centres $group] x y
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_copy$group"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$net getName]_copy$group"]
      $gated setSigType [$net getSigType]
      [$gate findITerm GCLK] connect $gated
      foreach index $indices {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $gated
      }
      incr copies
    }
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock gate copies: $copies"

# The tree builder moves clock gates towards their flops; the OCCs and the
# cfg_clk mux stay beside their pins.
set pinned {}
foreach root [list $core_root $link_root $cfg_root] {
  set inst [[driver_of $root] getInst]
  lappend pinned $inst [$inst getLocation]
}

# The tree is built of SLVT buffers and gates from the start: with LVT ones
# the slow corner's insertion delay lies far over the 350 ps ceiling. The
# clock gates keep their footprint.
foreach inst [$block getInsts] {
  if {[regsub {^(ICGx2)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {\1_ASAP7_75t_SL} name]} {
    $inst swapMaster [$db findMaster $name]
  }
}
# The OCC's clock mux takes a third of the OCC's 50 ps share in RVT.
foreach inst [$block getInsts] {
  if {[string match *_occ.occ_mux.* [$inst getName]] && [regexp {^AO22x[12]_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  }
}
# The OCC's gate drives only the buffer beside it (below), as an ICGx4.
if {$own_trunk} {
  foreach root [list $core_root $link_root] {
    [[driver_of $root] getInst] swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_clock_inverters

# buffer sizes by load, about 1.5 fF per unit of drive
proc pin_capacitance {iterm} {
  set pin [lindex [get_lib_pins */[[$iterm getInst] getMaster]/[[$iterm getMTerm] getName]] 0]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin capacitance]
}

set leaf_sizes {BUFx4_ASAP7_75t_SL 6 BUFx6f_ASAP7_75t_SL 9 BUFx8_ASAP7_75t_SL 12 BUFx12f_ASAP7_75t_SL 18 BUFx16f_ASAP7_75t_SL 1e9}

# No non-default rule: on the full design the global router spent hours
# demoting the rules of congested clock nets one at a time, each time starting
# its overflow loop again. The tree's wires keep to M5 and above.
set cts_args [list -root_buf BUFx16f_ASAP7_75t_SL -buf_list $buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none]
if {$own_trunk} {
  source [file join [file dirname [info script]] trunk.tcl]
  # names, not a Tcl list: the tree builder splits the string at spaces
  lappend cts_args -clk_nets [join $clk_nets " "]
}
clock_tree_synthesis {*}$cts_args
foreach {inst location} $pinned {
  $inst setLocation {*}$location
}

# leaf buffers sized by load
# The tree builder gives every buffer the strongest size, BUFx16f, 2,394 of
# 4,271 of them with 8 loads or fewer. Around the 128 release-record gates,
# three of them each, they filled 96 % of the area and left over a thousand
# route violations there. Each buffer that drives only registers takes the
# smallest size that drives their pins and its wire within about 1.5 fF per
# unit of drive. Sized so all through the tree at 2.5 fF, the latest flop
# arrived 76 ps later, and 23 ps later with the leaves alone, so the buffers
# above the leaves keep their size and the leaves get the lighter load.
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set load 0.0
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|ICG|AO22|CKINV|INV)} [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 0
      break
    }
    set load [expr {$load + [pin_capacitance $iterm]}]
  }
  if {!$leaf} continue
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {$load + 0.2 * $length}]
  foreach {master limit} $leaf_sizes {
    if {$load <= $limit} break
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
  }
  dict incr counts $master
}
puts "leaf buffers by load: $counts"

# clock cells per 10 um
# The 128 release-record gates, their copies, their one-buffer drivers and
# tree buffers all stand at the centre of their bit-sliced registers, up to
# 150 clock cells in one 10 um bin, where the detailed route still had 850
# violations after 13 rounds. A bin keeps at most 32 clock cells, and the
# rest move to the nearest bins with room before legalization.
set spread_limit 32
set spread_bin [expr {10 * $dbu}]
set columns [expr {[$core_box dx] / $spread_bin}]
set rows [expr {[$core_box dy] / $spread_bin}]
set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] || [string match *_local $name] || [string match clkbuf_* $name]} {
    lappend clock_cells [list $name $inst]
  }
}
array unset clock_bins
foreach entry [lsort -index 0 $clock_cells] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set column [expr {min($columns, max(0, ($x - [$core_box xMin]) / $spread_bin))}]
  set row [expr {min($rows, max(0, ($y - [$core_box yMin]) / $spread_bin))}]
  lappend clock_bins($column,$row) $inst
}
# bins over a macro take none
array unset macro_bins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set c 0} {$c <= $columns} {incr c} {
    for {set r 0} {$r <= $rows} {incr r} {
      set x [expr {[$core_box xMin] + ($c + 0.5) * $spread_bin}]
      set y [expr {[$core_box yMin] + ($r + 0.5) * $spread_bin}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set macro_bins($c,$r) 1
      }
    }
  }
}
set moved 0
set longest 0.0
foreach key [lsort [array names clock_bins]] {
  if {[llength $clock_bins($key)] <= $spread_limit} continue
  lassign [split $key ,] column row
  set extra [lrange $clock_bins($key) $spread_limit end]
  set clock_bins($key) [lrange $clock_bins($key) 0 [expr {$spread_limit - 1}]]
  foreach inst $extra {
    set target ""
    for {set ring 1} {$ring <= 8 && $target eq ""} {incr ring} {
      set best ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set c [expr {$column + $dx}]
          set r [expr {$row + $dy}]
          if {$c < 0 || $r < 0 || $c > $columns || $r > $rows || [info exists macro_bins($c,$r)]} continue
          set count [expr {[info exists clock_bins($c,$r)] ? [llength $clock_bins($c,$r)] : 0}]
          if {$count >= $spread_limit} continue
          if {$best eq "" || $count < [lindex $best 2]} {
            set best [list $c $r $count]
          }
        }
      }
      if {$best ne ""} {
        set target $best
      }
    }
    if {$target eq ""} {
      error "no bin with room for [$inst getName] within 80 um"
    }
    lassign $target c r
    lassign [$inst getLocation] x y
    set width [[$inst getBBox] getDX]
    set height [[$inst getBBox] getDY]
    set new_x [expr {min([$core_box xMax] - $width, max([$core_box xMin], $x + ($c - $column) * $spread_bin))}]
    set new_y [expr {min([$core_box yMax] - $height, max([$core_box yMin], $y + ($r - $row) * $spread_bin))}]
    $inst setLocation $new_x $new_y
    lappend clock_bins($c,$r) $inst
    set longest [expr {max($longest, hypot($new_x - $x, $new_y - $y) / $dbu)}]
    incr moved
  }
}
puts [format "clock cells moved out of full bins: %d, up to %.1f um" $moved $longest]
source [file join [file dirname [info script]] padding.tcl]
detailed_placement

# OCC flops
# The OCC controllers' own flops go back behind a buffer of their own at
# their centre, because every register needs a tree between it and its
# clock port.
set occ_loads [dict create]
foreach entry $held {
  lassign $entry iterm net_name
  dict lappend occ_loads $net_name $iterm
}
dict for {net_name loads} $occ_loads {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "${net_name}_occ_flops"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block "${name}_net"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $local
  foreach iterm $loads {
    $iterm connect $local
  }
  puts "[llength $loads] OCC flops behind $name"
}
foreach name [dict keys $branches] {
  delete_clock [get_clocks $name]
}
set_propagated_clock [all_clocks]

# A strong buffer beside each OCC takes the tree's top wires off the clock
# gate. With the gate driving the own trunk's first wire, to the core's
# centre, the OCC took 60 ps at SS on the placement estimate (ICGx4; 55 ps
# as ICGx8DC, whose clock pin slows the mux), against its share of 50. The
# own trunk's buffer at the core's centre takes the root delay.
set occ_gates [list [[driver_of $core_root] getInst] [[driver_of $link_root] getInst]]
set drivers {}
if {$own_trunk} {
  foreach name {core_trunk link_trunk} {
    lappend drivers [$block findInst $name]
  }
}
foreach root [list $core_root $link_root] {
  set gate [driver_of $root]
  set drive [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "[$root getName]_drive"]
  $drive setLocation {*}[[$gate getInst] getLocation]
  $drive setPlacementStatus PLACED
  set between [odb::dbNet_create $block "[$root getName]_gated"]
  $between setSigType CLOCK
  $gate disconnect
  $gate connect $between
  [$drive findITerm A] connect $between
  [$drive findITerm Y] connect $root
  if {!$own_trunk} {
    lappend drivers $drive
  }
}

proc sink_times {net scene} {
  set times {}
  foreach sink [lindex [tree_walk $net] 0] {
    set time [clock_arrival [pin_of $sink] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# clock pins and buffers below NET, through buffers and clock gates
proc tree_walk {net} {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[get_property [pin_of $load] is_clock]} {
        lappend sinks $load
      }
    }
  }
  return [list $sinks $buffers]
}

# low threshold
# The macro branches are made as fast as they go and padded later. A main
# tree that reaches its flops later than the ceiling gets SLVT buffers too.
proc to_slvt {insts} {
  foreach inst $insts {
    if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL name]} {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
  }
}

dict for {name branch} $branches {
  set net [$block findNet "${name}_net"]
  to_slvt [list [[driver_of $net] getInst] {*}[lindex [tree_walk $net] 1]]
}
set ceiling 345.0
foreach root [list $core_root $link_root] {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest [tcl::mathfunc::max {*}[sink_times $root SS]]
  if {$latest > $ceiling} {
    set tree [lindex [tree_walk $root] 1]
    to_slvt $tree
    puts [format "%s reached its flops at %.1f ps: %d buffers to SLVT" [$root getName] $latest [llength $tree]]
  }
}

# root delay
# core_clk must reach every sink 280 to 350 ps after the port, to match the
# neighbour slices. Where the tree is faster, buffers go between the OCC and
# the tree, never at the leaves. The flops are centred on 335 ps, which
# leaves room for the macros' lead below them.
set centre 335.0
for {set step 0} {$step < 16} {incr step} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [sink_times $core_root SS]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "core_clk flops %d, %.1f to %.1f ps" [llength $times] $earliest $latest]
  if {min($centre - ($earliest + $latest) / 2, $ceiling - $latest) < 8.0} break
  insert_before [[lindex $drivers 0] findITerm A] "[$core_root getName]_delay$step"
}

# cfg_clk root delay
# In shift every flop runs on scan_clk: the core_clk flops through the OCC
# at the middle of the south edge and the core tree, the cfg_clk flops
# through the cfg_clk mux beside the west pins and a short tree. Without
# more delay the register port's cfg_clk flops launch some 400 ps before
# the core flops that they feed capture, and every such path misses hold in
# shift. Buffers behind the cfg_clk mux bring the cfg_clk flops to the core
# flops' mean arrival in shift. A probe clock on scan_clk measures each
# mux's scan input against its functional one.
proc mux_offset {mux functional} {
  set times [dict create]
  foreach pin [get_pins -of_objects [sta::find_instance [$mux getName]] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      set time [clock_arrival $pin SS]
      if {$time ne ""} {
        dict set times [get_name $clock] $time
      }
    }
  }
  if {![dict exists $times scan_probe] || ![dict exists $times $functional]} {
    error "[$mux getName]: no arrival of scan_clk and $functional ([dict keys $times])"
  }
  return [expr {[dict get $times scan_probe] - [dict get $times $functional]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A buffer between DRIVER and all of its loads.
proc insert_after {driver name {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set between [odb::dbNet_create $block "${name}_net"]
  $between setSigType CLOCK
  $driver disconnect
  $driver connect $between
  [$buffer findITerm A] connect $between
  [$buffer findITerm Y] connect $net
  return $buffer
}

set core_mux [[driver_of [[[lindex $occ_gates 0] findITerm CLK] getNet]] getInst]
set cfg_mux [[driver_of $cfg_root] getInst]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
sta::worst_slack_cmd max
set core_offset [mux_offset $core_mux core_clk]
set cfg_offset [mux_offset $cfg_mux cfg_clk]
delete_clock [get_clocks scan_probe]
sta::worst_slack_cmd max
set core_shift [expr {[mean [sink_times $core_root SS]] + $core_offset}]
puts [format "scan_clk reaches the core mux %.1f ps after core_clk, the cfg_clk mux %.1f ps after cfg_clk" \
  $core_offset $cfg_offset]
set cfg_driver [driver_of $cfg_root]
# The first buffer also sharpens the mux's edge into the tree and may gain
# time, so the step comes from the later ones.
set length 0
set previous {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set cfg_shift [expr {[mean [sink_times $cfg_root SS]] + $cfg_offset}]
  puts [format "shift mean arrival with %d buffers: core_clk flops %.1f ps, cfg_clk flops %.1f ps" \
    $length $core_shift $cfg_shift]
  set gap [expr {$core_shift - $cfg_shift}]
  if {$gap < 10.0} break
  set more 1
  if {[llength $previous] && $length > 1} {
    lassign $previous previous_length previous_shift
    set step [expr {($cfg_shift - $previous_shift) / ($length - $previous_length)}]
    if {$step <= 1.0} {
      error "cfg_clk delay buffers add [format %.1f $step] ps each"
    }
    set more [expr {min(60, max(1, int($gap / $step)))}]
  }
  if {$length > 0} {
    set previous [list $length $cfg_shift]
  }
  for {set index 0} {$index < $more} {incr index} {
    set buffer [insert_after $cfg_driver "[$cfg_root getName]_delay$length"]
    set cfg_driver [$buffer findITerm Y]
    incr length
  }
}
detailed_placement

# macro branches
# Strings of buffers set the lead of each macro clock pin over the flops
# that feed the macro, the hold plan for its 50 ps hold: one ahead of the head
# brings the earliest pin to the lead, one before each tap evens out the
# rest. A first buffer measures the step.
set lead 50.0
# With the own trunk the heads hang below the OCC's buffer, as the flops do.
# On the gate itself they started a buffer ahead, and after six rounds the
# strings still left leads of up to 69 ps.
dict for {name branch} $branches {
  set root [lindex $branch 0]
  set gated [$block findNet "[$root getName]_gated"]
  [[$block findInst $name] findITerm A] connect [expr {$gated ne "NULL" && !$own_trunk ? $gated : $root}]
}

# {pin lead} of each macro clock pin on ROOT's branch
proc macro_leads {root entries} {
  set clocks [lsort [lmap clock [get_property [pin_of [driver_of $root]] clocks] {get_name $clock}]]
  set leads {}
  foreach entry $entries {
    lassign $entry iterm sources
    set times {}
    foreach source $sources {
      if {[lsort [lmap clock [get_property $source clocks] {get_name $clock}]] ne $clocks} continue
      set time [clock_arrival $source SS]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set at [clock_arrival [pin_of $iterm] SS]
    if {![llength $times] || $at eq ""} {
      error "no flop on [join $clocks] feeds [[$iterm getInst] getName]"
    }
    lappend leads $iterm [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $at}]
  }
  set values [dict values $leads]
  puts [format "macros on %s: lead %.1f to %.1f ps" [$root getName] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $leads
}

# A string of LENGTH buffers named NAME_* ahead of LOAD, grown or cut from
# the one already there.
proc set_string {load length name} {
  set string {}
  set iterm $load
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match "${name}_*" [[$driver getInst] getName]]} break
    lappend string [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  while {[llength $string] > $length} {
    set string [lassign $string buffer]
    set out [[$buffer findITerm Y] getNet]
    set in [[$buffer findITerm A] getNet]
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $load connect $in
  }
  for {set index [llength $string]} {$index < $length} {incr index} {
    insert_before $load "${name}_$index" BUFx2_ASAP7_75t_SL
  }
}

# Each string's length follows the secant through its last two tries.
set tries [dict create]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set settled 1
  dict for {name branch} $branches {
    lassign $branch root entries
    set leads [macro_leads $root $entries]
    set strings [list $name [list [[$block findInst $name] findITerm A] [tcl::mathfunc::min {*}[dict values $leads]]]]
    if {$round >= 3} {
      dict for {iterm value} $leads {
        set tap [[driver_of [$iterm getNet]] getInst]
        dict set strings [$tap getName] [list [$tap findITerm A] $value]
      }
    }
    dict for {string entry} $strings {
      lassign $entry load value
      set length 0
      set slope 12.0
      if {[dict exists $tries $string]} {
        lassign [dict get $tries $string] length previous_length previous_value
        if {$length != $previous_length} {
          set slope [expr {max(3.0, ($previous_value - $value) / ($length - $previous_length))}]
        }
      }
      set next [expr {max(0, $length + int(round(($value - $lead) / $slope)))}]
      dict set tries $string [list $next $length $value]
      if {$next != $length} {
        set_string $load $next ${string}_delay
        set settled 0
      }
    }
  }
  if {$settled && $round >= 3} break
}
detailed_placement

# scan chains along the tree's leaves, before hold repair
source [file join [file dirname [info script]] scan_leaves.tcl]
scan_leaves::restitch $block 16

# timing after the tree, with the port budgets taken from it
set ::clock_tree_built 1
read_mode_constraints $::env(SDC)
estimate_parasitics -placement
# Routed slew ran to twice the placement estimate on the synthesis buffers'
# nets (runs/route-12.rst), so repair aims 20 % under the limits.
repair_design_with_scan -slew_margin 20 -cap_margin 20
# With propagated clocks at three corners a pass over every failing endpoint
# takes over an hour at this size; the worst 30 % are repaired here, the
# rest is left to the RTL.
repair_timing -setup -setup_margin 20 -max_passes 5 -repair_tns 30
# The kit's delay cells are barred from placement but serve hold repair
# well: the pins' zero minimum delay costs every input flop a few of them.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $dont_use
# Hold buffers crowd the flops behind the pins, and the legaliser may have
# to reach further than its default there.
if {[catch detailed_placement]} {
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect

report_clock_skew -digits 1
report_timing_summary $::env(REPORTS)/4_cts
write_db $::env(BUILD)/4_cts_func.odb
