create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# capture, with core_clk and link_clk at speed through the OCCs and the cfg_clk flops on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each OCC's controller drives its mux select and its gate's test enable
# from flops, which case analysis does not pass. In capture the controller
# holds the mux on its own clock and the test enable low.
set occ_muxes [get_cells -hierarchical *_occ.occ_mux.mux_gate]
set_case_analysis 1 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == A2"]
set_case_analysis 0 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == B2"]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *_occ.occ_gate.icg] -filter "lib_pin_name == SE"]

# The tester holds every reset inactive through capture. In test mode a reset
# port bypasses its synchronizer and reaches its flops directly, which is
# timed in shift on scan_clk, not at speed.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n cfg_rst_n}]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] at_speed.sdc]

# register port, from the tester
set outside [at_mean_arrival scan_clk]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 5000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 5000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# The register port's flops capture on scan_clk, and their crossings to the
# at-speed clocks are bounded as in functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks link_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
