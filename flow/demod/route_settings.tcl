# SIGNAL LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 for pin access, and
# clocks keep to Metal3 and above.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CAPACITY
# Pin access crowds Metal2 and Metal3 under the rows, and the grid leaves
# Metal5 free over the logic. Reserving more of the lower layers at global
# route keeps the detailed router from repairing crowded tiles for hours.
# The reservation stands over the rows alone, so the tracks beside the
# SRAMs, inside their keep-outs, stay whole for the wires to their pins.
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
puts "routing capacity: Metal2 and Metal3 reserved over [reserve_pin_access 0.65 0.5] row areas"
