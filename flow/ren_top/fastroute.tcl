# Rename unit top level: global routing layers and capacity

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# Derate the cell layers as the kit's set-up does, and M6 and M7 less
# M6 and M7 carry no cell pins, and over the slices they are the only layers left, so the kit's
# quarter held back for pin access would turn most of the trunk into overflow.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
