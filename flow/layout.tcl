# outline and region geometry, in microns from the die's lower left corner
set ::layout_grid 0.27

proc snap {value {grid ""}} {
  if {$grid eq ""} {
    set grid $::layout_grid
  }
  return [expr {round($value / $grid) * $grid}]
}

proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc outline_geometry {} {
  set die [[ord::get_db_block] getDieArea]
  set side [to_microns [expr {[$die xMax] - [$die xMin]}]]
  set notch [snap [expr {$::env(NOTCH_FRACTION) * $side}]]
  set margin $::env(OUTLINE_MARGIN)
  return [dict create \
    side $side \
    notch $notch \
    margin $margin \
    notch_x [expr {$side - $notch}] \
    notch_y [expr {$side - $notch}]]
}

# coalescing macros: a 2 x 2 block of facing pairs, 25 um from the west edge and 15 um from
# the south edge, with the clock corridor east of it
set ::slot_pair_channel 8.0
set ::slot_column_gap 10.0
set ::slot_row_gap 10.0
set ::corridor_width 12.0

proc slot_block {geometry} {
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  set pair_width [expr {2 * $width + $::slot_pair_channel}]
  set block_width [expr {2 * $pair_width + $::slot_column_gap}]
  set block_height [expr {2 * $height + $::slot_row_gap}]
  set x [expr {min(25.0, [dict get $geometry notch_x] - $::corridor_width - $block_width)}]
  set x [snap $x]
  set y 15.12
  return [dict create \
    x $x y $y \
    width $block_width height $block_height \
    macro_width $width macro_height $height pair_width $pair_width \
    corridor_x [expr {$x + $block_width}] \
    corridor_width [expr {[dict get $geometry notch_x] - $x - $block_width}]]
}
