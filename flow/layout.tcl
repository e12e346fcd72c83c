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

# the nearest track of a vertical layer to x, in microns; the tracks must exist
proc vertical_track {layer_name x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
    error "no vertical tracks on $layer_name"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  return [to_microns [expr {$origin + $index * $step}]]
}

# The notch's west edge lies on a track of M1 and M3 (both on one 36 nm grid).
# The track on the edge is then closed, and a via on the last open track west
# of it keeps its M2 end 22 nm from the obstruction. An edge 27 nm east of a
# track left that track open for M3 wires, and the M2 end of a via there 13 nm
# from the obstruction, against a spacing of 18 nm. The south edge lies on a
# row boundary, which is an M2 track and an M4 track.
proc outline_geometry {} {
  set die [[ord::get_db_block] getDieArea]
  set side [to_microns [expr {[$die xMax] - [$die xMin]}]]
  set notch [snap [expr {$::env(NOTCH_FRACTION) * $side}]]
  set margin $::env(OUTLINE_MARGIN)
  return [dict create \
    side $side \
    notch $notch \
    margin $margin \
    notch_x [vertical_track M3 [expr {$side - $notch}]] \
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

# x of the west edge of a column (0 or 1) of coalescing macro pairs, on the placement grid: the
# macros and the host data pins under them both take it from here
proc slot_column_x {slots column} {
  return [snap [expr {[dict get $slots x] + $column * ([dict get $slots pair_width] + $::slot_column_gap)}]]
}
