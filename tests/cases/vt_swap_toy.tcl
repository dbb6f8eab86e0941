# hold and then setup repair by threshold swaps on two inverters, then a
# swap to another outline, which check_swaps must refuse
set platform $::env(PLATFORM_DIR)
foreach group {INVBUF SEQ} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_{R,L,SL}VT_SS_*.lib*] {
    read_liberty $file
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog tests/cases/vt_swap_toy.v
link_design vt_swap_toy
source flow/vt_swap.tcl

# the capturing clock 75 ps late
create_clock -period 200 [get_ports clk]
set_clock_latency 75 [get_pins capture/CLK]
set_wire_rc -signal -resistance 3e-2 -capacitance 1.7e-1
set_wire_rc -clock -resistance 3e-2 -capacitance 1.7e-1

set block [ord::get_db_block]
set before [instance_masters $block]
# a miss on the path, which the swaps must reduce
proc expect_gain {check delay} {
  set before [worst_slack $delay -to [get_pins capture/D]]
  vt_swaps $check 5 [expr {$check eq "hold" ? 10 : 5}] 60
  set after [worst_slack $delay -to [get_pins capture/D]]
  puts [format "%s %.1f ps before, %.1f ps after" $check $before $after]
  if {!($before < 0 && $after > $before)} {
    error "$check swaps did not improve $check"
  }
}
expect_gain hold min

# the same path against a short period
set_clock_latency 0 [get_pins capture/CLK]
create_clock -period 60 [get_ports clk]
expect_gain setup max
puts "swaps [check_swaps $block $before]"

replace_cell [get_cells stage1] INVx2_ASAP7_75t_R
if {![catch {check_swaps $block $before} message]} {
  error "check_swaps passed a swap to another outline"
}
puts "bad swap refused: $message"
