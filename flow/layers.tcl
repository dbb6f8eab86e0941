# routing layers and global-route derates
# Signals run on M2 to M7, the tree on M5 to M7. M2 is derated most, which
# keeps the detailed router's work short; a derate of 0.45 there and 0.3 on
# M3 left the north pin strip overflowing. M5 to M7 carry no cell pins and
# keep only a small reserve. Over the cell macros M6 is the one horizontal
# layer, and at 0.2 the columns over macros 7 and 8 overflowed.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.05 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
