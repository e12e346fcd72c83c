read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# fillers, decaps, taps, end caps and antenna diodes carry no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "physical cells left out of the logical netlist: $physical"

write_verilog -remove_cells $physical $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/$::env(DESIGN_NAME)_physical.v
