# a signal net routed on M8, above the signal layers
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
set net [odb::dbNet_create $block m8_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m8 ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
