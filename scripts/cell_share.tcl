set database $::env(CELL_SHARE_ODB)
set config_file flow/config.mk

set slvt_limit 32.0
set target_utilization 53.0

# outline settings of the flow
set settings [dict create]
set file [open $config_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {NOTCH_FRACTION OUTLINE_MARGIN} {
  if {![dict exists $settings $key] || ![string is double -strict [dict get $settings $key]]} {
    error "$config_file gives no number for $key"
  }
  set ::env($key) [dict get $settings $key]
}
source flow/layout.tcl

if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set physical 0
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
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "[$inst getName] is a $name, which is neither a macro nor an ASAP7 cell of a known threshold voltage"
  }
  dict incr counts $flavour
  set cell_area [expr {$cell_area + $area}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  error "$database holds no standard cells"
}

# utilization of the L, counted as in the placement report
set geometry [outline_geometry]
set side [dict get $geometry side]
set margin [dict get $geometry margin]
set notch_width [expr {$side - [dict get $geometry notch_x]}]
set notch_height [expr {$side - [dict get $geometry notch_y]}]
set core_l [expr {($side - 2 * $margin) ** 2 - $notch_width * $notch_height}]
if {$core_l <= 0} {
  error "outline of side $side um gives no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]

set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d (RVT %d, LVT %d, SLVT %d), taps, fillers and decaps %d" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical]
puts [format "SLVT %.1f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
puts [format "utilization %.1f%%, target %.0f%% (cells %.0f um2, macros %.0f um2, core L %.0f um2)" \
  $utilization $target_utilization $cell_area $macro_area $core_l]

if {$slvt_share > $slvt_limit} {
  puts [format "cell_share: FAIL, SLVT %.1f%% of cells is over %.0f%%" $slvt_share $slvt_limit]
  exit 1
}
puts [format "cell_share: PASS, SLVT %.1f%%, utilization %.1f%%" $slvt_share $utilization]
exit 0
