# run by 'make run': placed database against the fast mode, with placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/layout.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SDC_MODE) fast
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set geometry [outline_geometry]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# cell counts
set cells 0
set flops 0
set scan_flops 0
set gates 0
set buffers 0
set physical 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    incr buffers
  }
}
set side [dict get $geometry side]
set margin [dict get $geometry margin]
set notch_width [expr {$side - [dict get $geometry notch_x]}]
set notch_height [expr {$side - [dict get $geometry notch_y]}]
set core_l [expr {($side - 2 * $margin) ** 2 - $notch_width * $notch_height}]
puts $report "cells $cells (flip-flops $flops, scan $scan_flops, clock gates $gates, buffers $buffers, SLVT $slvt), taps and endcaps $physical"
puts $report [format "cell area %.0f um2, macro area %.0f um2, core L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_l [expr {100.0 * ($cell_area + $macro_area) / $core_l}]]
puts $report [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

# timing, ps
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_summary.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format end -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_summary.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators


# Routing demand from the global route's guides against the tracks of M2 to M7, in the inside
# corner (a 40 um square around it, less the notch) and over the whole L.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

set dbu [$block getDbUnitsPerMicron]
set corner_x [dict get $geometry notch_x]
set corner_y [dict get $geometry notch_y]
set windows [dict create \
  corner [list [expr {$corner_x - 20}] [expr {$corner_y - 20}] [expr {$corner_x + 20}] [expr {$corner_y + 20}]] \
  whole [list 0 0 $side $side]]
set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set x0 [to_microns [$box xMin]]
    set y0 [to_microns [$box yMin]]
    set x1 [to_microns [$box xMax]]
    set y1 [to_microns [$box yMax]]
    dict for {window limits} $windows {
      lassign $limits wx0 wy0 wx1 wy1
      set cx0 [expr {max($x0, $wx0)}]
      set cy0 [expr {max($y0, $wy0)}]
      set cx1 [expr {min($x1, $wx1)}]
      set cy1 [expr {min($y1, $wy1)}]
      if {$cx1 <= $cx0 || $cy1 <= $cy0} {
        continue
      }
      if {$cx0 >= $corner_x && $cy0 >= $corner_y} {
        continue
      }
      set length [expr {$horizontal ? $cx1 - $cx0 : $cy1 - $cy0}]
      dict set demand $window [$layer getName] [expr {[dict exists $demand $window [$layer getName]] ? [dict get $demand $window [$layer getName]] + $length : $length}]
    }
  }
}
set report [open $::env(REPORTS_DIR)/3_place_summary.txt a]
dict for {window limits} $windows {
  lassign $limits wx0 wy0 wx1 wy1
  set area [expr {($wx1 - $wx0) * ($wy1 - $wy0) - max(0.0, $wx1 - $corner_x) * max(0.0, $wy1 - $corner_y)}]
  set line "routing demand over tracks, $window:"
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [to_microns [$layer getPitch]]
    set capacity [expr {$area / $pitch}]
    set used [expr {[dict exists $demand $window $name] ? [dict get $demand $window $name] : 0.0}]
    append line [format " %s %.0f%%" $name [expr {100.0 * $used / $capacity}]]
  }
  puts $report $line
}
close $report
cat $::env(REPORTS_DIR)/3_place_summary.txt
