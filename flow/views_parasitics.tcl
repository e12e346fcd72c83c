source $::env(FLOW_DIR)/views.tcl

# the libraries set the units in which setRC.tcl gives the via resistances
read_view_libraries slow
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef

if {$::env(VIEW_PARASITICS) eq "placement"} {
  # a placed database has no wires, so this is for trying the views before routing
  estimate_parasitics -placement -spef_file $spef
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "$::env(VIEW_ODB) has no routed net to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

# ASAP7 has one RC set, so every corner gets the same extraction
foreach corner {slow typical fast} {
  file copy -force $spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
file delete $spef
