source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/scan.tcl

# synthesized area, with the scan flip-flops that replace plain ones after floorplan
set block [ord::get_db_block]
set scopes [noscan_scopes]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[scan_candidate $inst $scopes]} {
    set scan_master [[ord::get_db] findMaster [scan_master_for [$master getName]]]
    set scan_area [expr {[to_microns [$scan_master getWidth]] * [to_microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# square box whose core L holds that area at the starting utilization
# core L area = (side - 2 margin)^2 - (fraction side)^2
if {[info exists ::env(OUTLINE_SIDE)] && $::env(OUTLINE_SIDE) ne ""} {
  set side $::env(OUTLINE_SIDE)
} else {
  set margin $::env(OUTLINE_MARGIN)
  set fraction $::env(NOTCH_FRACTION)
  set needed [expr {($cell_area + $scan_growth + $macro_area) * 100.0 / $::env(START_UTILIZATION)}]
  set a [expr {1.0 - $fraction * $fraction}]
  set b [expr {-4.0 * $margin}]
  set c [expr {4.0 * $margin * $margin - $needed}]
  set side [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set side [expr {ceil($side / $::layout_grid) * $::layout_grid}]
}
set side [format %.3f $side]
set margin $::env(OUTLINE_MARGIN)
set ::env(DIE_AREA) "0 0 $side $side"
set ::env(CORE_AREA) "$margin $margin [format %.3f [expr {$side - $margin}]] [format %.3f [expr {$side - $margin}]]"

set notch [snap [expr {$::env(NOTCH_FRACTION) * $side}]]
set core_l [expr {($side - 2 * $margin) ** 2 - $notch ** 2}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um, core L %.0f um2, utilization %.1f%%" \
  $side $side $notch $notch $core_l [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_l}]]
