source $::env(FLOW_DIR)/clock.tcl

# the platform's clock wire estimate is 51 ohm/um, the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# clock gates in SLVT, as the tree's buffers and the muxes
set block [ord::get_db_block]
set slvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $slvt_gate
  }
}

# The builder buffers the clock inputs of the muxes too, so their hold on repair is lifted until
# the tree is built.
set ::clock_mux_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::clock_mux_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}

# The builder would put the SRAMs on a tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off here and hung on the register tree after it is built.
set ::macro_clock_pins [macro_clock_detach]
