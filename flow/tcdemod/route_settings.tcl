# SIGNAL LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 for pin access, and clocks
# keep to Metal3 and above. The partitions' abstracts close every signal
# layer over their outlines, so no top wire crosses a partition.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CAPACITY
# Pin access crowds Metal2 and Metal3 under the rows. Reserving more of the
# lower layers at global route spares the detailed router crowded tiles in
# the north band, where the partitions' buses run to the top column. The
# reservation stands over the rows where cells can stand: the band's
# cleared areas, the corridors, the channels and the memories' keep-outs
# hold no pins.
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

puts "routing capacity: Metal2 and Metal3 reserved over [reserve_pin_access 0.65 0.5] row areas"
