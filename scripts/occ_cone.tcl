yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty -lib $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_liberty -lib $lib_dir/fakeram7_64x28.lib

read_verilog $::env(NETLIST)
hierarchy -top $::env(TOP)
# flops of an RTL netlist come back as processes
yosys proc

# the clock gate of each OCC drives its output net
set outputs {}
foreach occ {core_occ link_occ} {
  set list $::env(WORK)/$occ.list
  select -set $occ t:ICG* c:*$occ* %i
  tee -q -o $list select -list @$occ %co:+\[GCLK\] w:* %i
  set file [open $list]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  if {[llength $names] != 1} {
    error "$occ: expected one clock gate output, found [llength $names]: $names"
  }
  lappend outputs [lindex [split [lindex $names 0] /] end]
}

# keep only what drives the two outputs, which become ports
yosys cd $::env(TOP)
foreach output $outputs port {core_clk_gated link_clk_gated} {
  if {$output ne $port} {
    yosys rename $output $port
  }
}
expose w:core_clk_gated w:link_clk_gated
select -set cone w:core_clk_gated w:link_clk_gated %u %ci*
delete c:* @cone %d
opt_clean -purge
yosys cd ..

tee -q -o $::env(WORK)/cone_stat.txt stat
write_verilog -noattr $::env(WORK)/cone.v
