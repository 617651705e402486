# LAYER CAPACITY
# M2 and M3 carry the cells' pin access, so global routing keeps more of
# their tracks free and moves long wires up to M4 to M7, which R07 used for
# 10% or less. Placement keeps the stock adjustment, so that it does not
# inflate cells for layers it cannot see.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
