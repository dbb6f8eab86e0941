# switch-core channel, registered behind the pins on both sides
set outside [at_mean_arrival core_clk]
set xbar_inputs [get_ports -filter "direction == input" xbar_*]
set xbar_outputs [get_ports -filter "direction == output" xbar_*]
set_input_delay {*}$outside -max 470 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 470 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# transmit to the link layer
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$outside -max 380 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]
set_output_delay {*}$outside -max 380 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# receive from the link layer
set outside [at_mean_arrival link_clk]
set rx_inputs [get_ports -filter "direction == input" rx_*]
set rx_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$outside -max 400 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 400 $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# core_clk to link_clk
# The freed-credit counts and the free-list pointers are Gray coded and can
# step on consecutive core_clk edges. A Gray count is read safely only while
# the skew between its bits stays below the period at which its source steps,
# so the bound is the core_clk period, not one link_clk period. The rows that
# a pointer releases are written before it and share the bound. No hold check
# applies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# link_clk to core_clk
# The handover pointer and the partner credit limits step at most once per
# link_clk period of 1000 ps. They are bounded by 941 ps, the shorter of the
# two periods, so that the skew rule holds for every count between these
# clocks whichever side steps it. No hold check applies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
