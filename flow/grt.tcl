# Detailed routing's violations sit on M2 and M3, while M5 to M7 carry a fraction of their share.
# Less capacity on the lower layers moves global routes up. Set here, not at floorplan, so that
# placement does not read them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
