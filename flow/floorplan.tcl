source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [outline_geometry]
set side [dict get $geometry side]
set margin [dict get $geometry margin]
set notch_x [dict get $geometry notch_x]
set notch_y [dict get $geometry notch_y]

# rows stop one margin short of the notch, so the core is the die's L shrunk by the margin
set row_limit_x [expr {round(($notch_x - $margin) * $dbu)}]
set row_limit_y [expr {round(($notch_y - $margin) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_limit_x - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
puts "notch: $cut rows cut at x [to_microns $row_limit_x] um above y [to_microns $row_limit_y] um"

# nothing of this block lies in the notch
create_blockage -region [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $side $side]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]
}

# clock muxes are built by hand from SLVT cells, so repair leaves them alone
foreach inst [$block getInsts] {
  if {[string match u_rate_mux.* [$inst getName]] || [string match u_test_mux.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair leaves the nets of inputs held by case analysis alone, so each mux select gets a chain of
# buffers from its pin toward the core clock pins, where the muxes sit, one every 50 um. They are
# fixed along that line once the taps are in.
set target [[lindex [[$block findBTerm clk_a] getBPins] 0] getBBox]
foreach port {rate_sel scan_mode} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set distance [to_microns [expr {abs([$pin xMin] - [$target xMin]) + abs([$pin yMin] - [$target yMin])}]]
  set net $port
  for {set index 0} {$index < max(1, int(ceil($distance / 50.0)))} {incr index} {
    set buffer [insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name ${port}_buffer]
    set net [[[$block findInst [get_name $buffer]] findITerm Y] getNet]
    set net [$net getName]
  }
}

scan_swap
