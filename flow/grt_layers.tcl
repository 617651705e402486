# LAYER CAPACITY
# M2 and M3 carry the cells' pin access, so global routing keeps more of
# their tracks free and moves long wires up to M4 to M7, which R07 used for
# 10% or less. Placement keeps the stock adjustment, so that it does not
# inflate cells for layers it cannot see.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# CLOCK LAYERS
# The database keeps only the signal layers from the floorplan, so without
# this the clock nets were routed like signals, mostly on M2 and M3 (run
# R12), while the tree was built and balanced on an M5 wire model.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
