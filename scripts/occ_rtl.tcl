yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -lib $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

# the clock and reset block as written, flattened for the OCC check
read_slang --top clock_reset rtl/clock_reset.sv rtl/occ.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/reset_sync.sv
hierarchy -check -top clock_reset
yosys proc
flatten
opt_clean -purge
write_verilog -noattr $::env(OUT)
