source [file join [file dirname [info script]] platform.tcl]

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(TOP)
set_dont_use $dont_use
suppress_message PPL 70
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the starting utilization, with every flop at its scan twin's area
set utilization 0.54
set margin 2.16
set site_width 0.054
set row_height 0.27
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# die twice as wide as tall: (2h - 2m)(h - 2m) = core area
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round(2 * $die_height / $site_width / 2) * 2 * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
# Cell macros sit in two rows across the middle, bank 0 above bank 1, each
# under the north pins of the 64 bits it stores. Every macro has its pins on
# the west edge (R0), facing a channel for its registers and hold buffers.
set halo 2.0
set channel 6.0
set core_left $margin
set middle [expr {$margin + $core_height / 2}]
set gap 5.4
set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
# A macro's y is a multiple of both the row height and the M4 pitch
# (2.16 um), which puts every M4 pin on its west edge on an M4 track. The
# lower row and the phase tables once sat off that grid, and the detailed
# router found no path to some of their pins (DRT-0255).
set m4_pitch 0.048
set macro_step [expr {$row_height * $m4_pitch / ([gcd [expr {round($row_height * 1000)}] [expr {round($m4_pitch * 1000)}]] / 1000.0)}]
set upper_y [expr {ceil(($middle + $gap / 2) / $macro_step) * $macro_step}]
set lower_y [expr {floor(($middle - $gap / 2 - $regfile_height) / $macro_step) * $macro_step}]

proc macro_named {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# headers at the west end of the band, beside the queue manager
set header_end [expr {$core_left + 2 * ($channel + $regfile_width)}]
set column [expr {$core_left + $channel}]
place_at [macro_named *header0*] $column $upper_y
place_at [macro_named *header1*] $column $lower_y
place_at [macro_named *header2*] [expr {$column + $channel + $regfile_width}] $upper_y

# north beat bits east of the headers; bit j at beat_left + (j + 0.5) * bit_pitch
set beat_left $header_end
set beat_right [expr {$die_width - 1.0}]
set bit_pitch [expr {($beat_right - $beat_left) / 608.0}]
set slice_width [expr {64 * $bit_pitch}]
if {$slice_width < $channel + $regfile_width} {
  error "a 64-bit slice is $slice_width um wide, too narrow for a macro and its channel"
}
for {set m 0} {$m < 9} {incr m} {
  set x [expr {$beat_left + $m * $slice_width + ($slice_width + $channel - $regfile_width) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_at [macro_named *bank0_cell${m}.*] $x $upper_y
  place_at [macro_named *bank1_cell${m}.*] $x $lower_y
}

# phase tables in the north strip, west end, beside the egress arbiter
set table [$db findMaster fakeram7_64x28]
set table_height [expr {[$table getHeight] / double($dbu)}]
set table_y [expr {floor(($margin + $core_height - $halo - $table_height) / $macro_step) * $macro_step}]
if {$table_y < $upper_y + $regfile_height + 2 * $halo} {
  error "the north strip is too low for the phase tables"
}
place_at [macro_named *table0*] [expr {$core_left + $channel}] $table_y
place_at [macro_named *table1*] [expr {$core_left + 2 * $channel + [$table getWidth] / double($dbu)}] $table_y

# pins
# Each edge gets its pins evenly over a span, on every second track of two
# layers taken in turn, so neighbouring pins never share a track.
proc place_edge {edge names from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {$edge in {north south}}]
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    for {set i 0} {$i < [llength $tracks]} {incr i 2} {
      set at [expr {[lindex $tracks $i] / double($dbu)}]
      if {$at >= $from && $at <= $to} {
        lappend slots [list $at $layer $width]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins on the $edge edge need more than [llength $slots] tracks between $from and $to um"
  }
  set step [expr {[llength $slots] / double($count)}]
  set depth 0.4
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] at layer width
    switch $edge {
      north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
    }
    set size [expr {$vertical ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# north: requests, grants and ready over the headers, then the beats bit by bit
set north {}
for {set j 0} {$j < 20} {incr j} {
  foreach k {0 1 2 3} {
    lappend north "xbar_req_in${k}\[$j\]"
  }
  lappend north "xbar_req_out\[$j\]"
}
for {set j 0} {$j < 4} {incr j} {
  foreach k {0 1 2 3} {
    lappend north "xbar_gnt_in${k}\[$j\]" "xbar_gnt_out${k}\[$j\]"
  }
}
lappend north xbar_ready_in0 xbar_ready_in1 xbar_ready_in2 xbar_ready_in3 xbar_ready_out
place_edge north $north [expr {$core_left + 1.0}] [expr {$beat_left - 1.0}] {M5 M7}
set north {}
for {set j 0} {$j < 608} {incr j} {
  foreach k {0 1 2 3} {
    lappend north "xbar_in${k}_beat\[$j\]"
  }
  lappend north "xbar_out_beat\[$j\]"
}
place_edge north $north $beat_left $beat_right {M5 M7}

# south: receive control and credits, data bit by bit, the two clocks in the middle, transmit control
set center [expr {$die_width / 2}]
set south [lmap port [get_ports {rx_valid rx_sop rx_eop rx_fc_*}] {get_full_name $port}]
for {set j 0} {$j < 256} {incr j} {
  lappend south "rx_data\[$j\]" "tx_data\[$j\]"
}
place_edge south $south 1.0 [expr {$center - 1.0}] {M5 M7}
place_edge south {link_clk core_clk} [expr {$center - 0.5}] [expr {$center + 0.5}] {M7}
set south {}
for {set j 256} {$j < 512} {incr j} {
  lappend south "rx_data\[$j\]" "tx_data\[$j\]"
}
foreach port [get_ports {tx_valid tx_sop tx_eop tx_err tx_dw_count* tx_vc tx_ready}] {
  lappend south [get_full_name $port]
}
place_edge south $south [expr {$center + 1.0}] [expr {$die_width - 1.0}] {M5 M7}

# west: register port, then test and the slow clock and resets
set west {}
foreach pattern {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_err cfg_clk cfg_rst_n core_rst_n link_rst_n
                 test_mode scan_en scan_clk scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend west [get_full_name $port]
  }
}
place_edge west $west 1.0 [expr {$die_height - 1.0}] {M4 M6}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# scan flops
# Every DFFHQN takes the place of an SDFH of the same threshold, under the
# same name. Flops of the OCCs and reset synchronizers keep their asynchronous
# reset and so have no scan twin. Scan enables and inputs are joined after
# global placement, which would otherwise buffer scan_en on every pass.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $pin $net
    }
  }
  $inst rename "${name}.swapped"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"

# power grid
source [file join [file dirname [info script]] grid.tcl]

write_db $::env(BUILD)/2_floorplan.odb
