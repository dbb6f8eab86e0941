# room beside clock gates and their one-buffer drivers
# Their clock pins are reached from M5 and above. The 128 release-record
# gates and their buffers all stand at the centre of their bit-sliced
# registers; packed to 96 % in one 10 um bin they left thousands of route
# violations there. Four sites on either side spread them before each
# legalization.
set padded_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set padded_buffers [get_cells -quiet *_local]
set_placement_padding -instances [concat $padded_gates $padded_buffers] -left 4 -right 4
puts "clock padding: [llength $padded_gates] gates, [llength $padded_buffers] one-buffer drivers"

# room inside the release-record array
# Its read multiplexers, write fan-out and the grid's M2 to M5 via stacks
# left the detailed router 180 to 850 violations on M2 to M4 there, while
# global route saw no overflow. The cells that the placement stage marked
# as standing in the array get one site on either side, so that their M1
# pins keep free M2 access.
set padded_records 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst record_area] ne "NULL"} {
    dpl::set_padding_inst $inst 1 1
    incr padded_records
  }
}
puts "record-array padding: $padded_records cells"
