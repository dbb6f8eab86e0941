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
