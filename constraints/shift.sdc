create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The OCC controllers run on the free-running functional clocks, which keep
# running through shift.
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk link_clk}]

# scan shift, with every flop on scan_clk through the clock muxes
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Each OCC's controller drives its mux select from a flop, which case
# analysis does not pass. In shift the controller holds the mux on scan_clk.
# The gate's test enable is left free, because OpenSTA passes no clock edge
# through a gate whose test enable is held at 1.
set occ_muxes [get_cells -hierarchical *_occ.occ_mux.mux_gate]
set_case_analysis 0 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == A2"]
set_case_analysis 1 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == B2"]

source [file join [file dirname [info script]] ports.sdc]

# The tester drives and samples every port on scan_clk, the functional ones too.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {rx_* tx_* xbar_* reg_* *_rst_n scan_in* scan_en}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The OCC controllers run on core_clk and link_clk, and their only paths into
# the scan_clk domain are their gates' enables and test enables. They are
# bounded like the functional crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
