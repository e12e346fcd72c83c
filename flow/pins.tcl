source $::env(FLOW_DIR)/layout.tcl

set geometry [outline_geometry]
set side [dict get $geometry side]
set notch_x [dict get $geometry notch_x]
set notch_y [dict get $geometry notch_y]
set slots [slot_block $geometry]

# bits of a bus in ascending order, or the port itself
proc bus {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc buses {args} {
  set names {}
  foreach name $args {
    lappend names {*}[bus $name]
  }
  return $names
}

# Pins in list order along one edge between two coordinates. West, east and the notch's west
# edge take M4 pins, the others M5. Notch pins lie against the notch, inside the L.
proc place_edge {names edge from to} {
  set geometry [outline_geometry]
  set side [dict get $geometry side]
  set block [ord::get_db_block]
  if {$edge in {west east notch_west}} {
    set layer M4
  } else {
    set layer M5
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$layer eq "M4"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [to_microns $origin]
  set step [to_microns $step]
  set width [to_microns [$tech_layer getWidth]]
  set length [expr {max(0.084, [$tech_layer getArea] / $width)}]
  set length [expr {ceil($length / 0.002) * 0.002}]

  set pitch [expr {($to - $from) / double([llength $names])}]
  if {$pitch < 2 * $step} {
    error "[llength $names] pins do not fit on $edge between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    # the nearest track can lie up to half a step outside the range: take the next one inside
    if {$along < $from} {
      set along [expr {$along + $step}]
    } elseif {$along > $to} {
      set along [expr {$along - $step}]
    }
    switch $edge {
      west {set location [list [expr {$length / 2}] $along]}
      east {set location [list [expr {$side - $length / 2}] $along]}
      notch_west {set location [list [expr {[dict get $geometry notch_x] - $length / 2}] $along]}
      south {set location [list $along [expr {$length / 2}]]}
      north {set location [list $along [expr {$side - $length / 2}]]}
      notch_south {set location [list $along [expr {[dict get $geometry notch_y] - $length / 2}]]}
    }
    if {$layer eq "M4"} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# west edge, south to north: completion data, fabric requests, completion header and control
place_edge [bus fab_cpl_data] west 2.0 [expr {$notch_y - 2.0}]
place_edge [buses fab_req_valid fab_req_ready fab_req_hdr] west [expr {$notch_y + 2.0}] [expr {$notch_y + 0.45 * ($side - $notch_y)}]
place_edge [buses fab_cpl_valid fab_cpl_ready fab_cpl_sop fab_cpl_eop fab_cpl_hdr] west \
  [expr {$notch_y + 0.45 * ($side - $notch_y) + 2.0}] [expr {$side - 2.0}]

# south edge, west to east: host data in slice order, each half under the column of macro pairs
# that holds its four slices (not under the gap between the columns), core clocks and straps in
# the clock corridor, then host header and control under the south arm. A column's span is the
# one that macros.tcl places it at, on the placement grid.
set pair_width [dict get $slots pair_width]
set corridor_x [dict get $slots corridor_x]
set host_data [bus host_cpl_data]
foreach column {0 1} {
  set column_x [slot_column_x $slots $column]
  place_edge [lrange $host_data [expr {256 * $column}] [expr {256 * $column + 255}]] south \
    $column_x [expr {$column_x + $pair_width}]
}
place_edge [buses core_rst_n rate_sel clk_b clk_a clk_scan] south [expr {$corridor_x + 1.0}] [expr {$notch_x - 1.0}]
place_edge [buses host_cpl_valid host_cpl_ready host_cpl_sop host_cpl_eop host_cpl_domain host_cpl_hdr] south \
  [expr {$notch_x + 2.0}] [expr {$side - 10.0}]

# south arm's east edge, south to north: ring input, ring clock, reset and node number, ring output
place_edge [buses ring_in_valid ring_in_cmd ring_in_addr ring_in_data clk_ring ring_rst_n ring_node_id \
  ring_out_valid ring_out_cmd ring_out_addr ring_out_data] east 5.0 [expr {$notch_y - 5.0}]

# notch edges: request header along the west side, control along the south side near the corner
place_edge [bus xlat_req_hdr] notch_west [expr {$notch_y + 2.0}] [expr {$side - 2.0}]
place_edge [buses xlat_req_valid xlat_req_domain xlat_req_ready] notch_south [expr {$notch_x + 2.0}] [expr {$notch_x + 16.0}]

# north edge of the west arm: scan
place_edge [buses scan_mode scan_en scan_in scan_out] north 4.0 [expr {$notch_x - 4.0}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
