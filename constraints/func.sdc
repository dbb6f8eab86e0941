create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode, with test and scan held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each OCC's controller drives its mux select and its gate's test enable
# from flops, which case analysis does not pass. They are held at the values
# that the controller keeps outside test mode.
set occ_muxes [get_cells -hierarchical *_occ.occ_mux.mux_gate]
set_case_analysis 1 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == A2"]
set_case_analysis 0 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == B2"]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *_occ.occ_gate.icg] -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] at_speed.sdc]

# register port, a four-phase handshake on cfg_clk
set outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 2500 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2500 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# resets assert at once and are released in step with their clocks
set_input_delay {*}$outside -max 2500 [get_ports cfg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival link_clk] -max 500 [get_ports link_rst_n]
set_input_delay {*}[at_mean_arrival link_clk] -min 0 [get_ports link_rst_n]

# Each domain's joint-reset synchronizer is released by either reset port
# (their OR), so the other domain's port reaches it with no common clock. A
# release is one edge into both stages of a synchronizer, not a count, so the
# skew rule of the Gray counts does not bind it. It is bounded by one period
# of the receiving clock, as the register crossings below, counted from the
# outside launch. OpenSTA keeps the launching tree's mean arrival, which the
# input delay is referenced to, under -ignore_clock_latency, so that arrival
# is added back to the bound: the latest over the loaded corners, 0 before the
# tree. The check counts the reference register's late arrival, above the
# mean, so the bound errs on the tight side.
proc latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return 0.0
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]]
}
set_max_delay [expr {1000 + [latest_mean_arrival core_clk]}] -ignore_clock_latency \
  -from [get_ports core_rst_n] -to [get_clocks link_clk]
set_max_delay [expr {941 + [latest_mean_arrival link_clk]}] -ignore_clock_latency \
  -from [get_ports link_rst_n] -to [get_clocks core_clk]

# Register accesses cross to and from cfg_clk by handshakes whose data is held
# until the far side answers. One period of the receiving clock bounds them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks link_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [get_clocks cfg_clk]
