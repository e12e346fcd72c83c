source $::env(FLOW_DIR)/views.tcl

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [database_notch $block] notch_x notch_y
set abstract $::env(VIEW_DIR)/$::env(DESIGN_NAME).abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# the abstract obstructs the whole bounding box on every layer that the block occupies, so each
# obstruction is cut back to the L to let the top place and route in the notch
proc format_rect {x_min y_min x_max y_max} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values {}
  foreach value [list $x_min $y_min $x_max $y_max] {
    lappend values [format %.3f [expr {double($value) / $dbu}]]
  }
  return "     RECT  [join $values] ;"
}

set input [open $abstract]
set output [open $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef w]
set in_obstructions 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x_min y_min x_max y_max
    # south arm, full width below the notch
    if {$y_min < $notch_y} {
      puts $output [format_rect $x_min $y_min $x_max [expr {min($y_max, $notch_y)}]]
    }
    # west arm, beside the notch
    if {$y_max > $notch_y && $x_min < $notch_x} {
      puts $output [format_rect $x_min [expr {max($y_min, $notch_y)}] [expr {min($x_max, $notch_x)}] $y_max]
    }
    continue
  } elseif {$in_obstructions && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
    error "unexpected obstruction statement in the abstract: $line"
  }
  puts $output $line
}
close $input
close $output
file delete $abstract
