# A metal-only change on release 1.2's routed database:
# signoff run signoff/cormorant_trm_metal.toml -D odb=build/cormorant_trm_metal/6_final.odb -D gds=build/cormorant_trm_metal/6_final.gds
include = "signoff/cormorant_trm.toml"
name = "cormorant_trm_metal"

[frozen]
start = "build/cormorant_trm_eco/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree", "logic"]
# layers: those that the change must leave as they are. The new wiring lies on M2 to M4 (the
# stage routes on M2 to M4 only); the chain net that the change touches is torn up whole, and its
# old route had a run on M5 with two vias V4, which go. M6 to M9 and V5 to V9 stay.
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
