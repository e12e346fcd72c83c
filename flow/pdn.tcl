source $::env(FLOW_DIR)/layout.tcl

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
# global_connect passes held (dont_touch) cells by, and the clock mux cells are held from the
# floorplan on: their hold is lifted while they are connected. The third full pass had their
# 48 supply pins on no net.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps as the kit's stock grid, M8 and M9 straps with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 straps lie in the gaps between the M6 pairs, so the M5 to M8 via stacks land on no M6 strap.
# Each stack leaves an M6 pad as tall as the M8 strap is wide, and the deck allows M6 no more than
# 640 nm across (M6.W.2): the third full pass's 1.6 um straps broke it at every stack. Straps are
# 0.6 um wide, and one pair lies in every gap (pitch 5.4 um): with one pair in every second gap
# the fourth full pass read 3.2% of drop at the coalescing macros against 3%, and a grid trial on
# its layout found M8 and the stacks below it to be most of that drop.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.5 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default 34 nm pitch break the 45 nm spacing rule, and V8 arrays need 114 nm
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: M5 straps across each macro meet its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}
