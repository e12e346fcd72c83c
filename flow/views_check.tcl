source $::env(FLOW_DIR)/views.tcl

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc overlap_area {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  set width [expr {min($a_x1, $b_x1) - max($a_x0, $b_x0)}]
  set height [expr {min($a_y1, $b_y1) - max($a_y0, $b_y0)}]
  return [expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}]
}

# area of a union of boxes, summed over the grid that their edges make
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set tile [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach box $boxes {
        if {[overlap_area $tile $box] > 0} {
          incr area [overlap_area $tile $tile]
          break
        }
      }
    }
  }
  return $area
}

proc um2 {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# outline and ports of the database
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notch [database_notch $block]
set outline_area [expr {wide([$die dx]) * [$die dy] - [overlap_area $notch $notch]}]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set signal_ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]

# abstract, read back into the same database as a library of its own
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
read_lef $lef
set library [[ord::get_db] findLib [file rootname [file tail $lef]]]
set master [$library findMaster $::env(DESIGN_NAME)]
check lef_master [expr {$master ne "NULL"}] "macro $::env(DESIGN_NAME) in $lef"
if {$master eq "NULL"} {
  exit 1
}
check lef_class [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
lassign [$master getOrigin] origin_x origin_y
set dbu [$block getDbUnitsPerMicron]
check lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && $origin_x == 0 && $origin_y == 0}] \
  [format "size %.3f x %.3f um at %d %d, die %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] $origin_x $origin_y [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# obstructions: inside the die, none in the notch, and the whole L on each layer up to the
# block's top pin layer
set layers {}
foreach box [$master getObstructions] {
  dict lappend layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set top_level 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && ![dict exists $layers [$layer getName]]} {
    check lef_obstruction_[$layer getName] 0 "no obstruction on a layer that the block uses"
  }
}
dict for {layer boxes} $layers {
  set in_notch 0
  set outside 0
  foreach box $boxes {
    incr in_notch [overlap_area $box $notch]
    incr outside [expr {[overlap_area $box $box] - [overlap_area $box $die_box]}]
  }
  set covered [union_area $boxes]
  set routing [expr {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"}]
  check lef_obstruction_$layer [expr {$in_notch == 0 && $outside == 0 && (!$routing || $covered == $outline_area)}] \
    [format "covers %.2f of the L's %.2f um2, %.2f in the notch, %.2f outside the die" \
      [um2 $covered] [um2 $outline_area] [um2 $in_notch] [um2 $outside]]
}

# pins: the database's ports, each inside the L
set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
check lef_pins [expr {$pins eq $ports}] "[llength $pins] pins in the abstract, [llength $ports] ports in the database"
set misplaced {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlap_area $shape $notch] > 0 || [overlap_area $shape $die_box] < [overlap_area $shape $shape]} {
        lappend misplaced [$mterm getName]
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]
check lef_pin_places [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins in the notch or off the die [lrange $misplaced 0 9]"

# timing models: one cell each, with the database's signal ports and its supplies as pg pins
set supply_ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  $bterm getName
}]]
foreach corner {slow typical fast} {
  read_liberty $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
  set model_ports {}
  set model_supplies {}
  set library [sta::find_liberty $::env(DESIGN_NAME)_$corner]
  if {$library ne "NULL" && [set cell [$library find_liberty_cell $::env(DESIGN_NAME)]] ne "NULL"} {
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend model_supplies [$port bus_name]
      } elseif {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend model_ports [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend model_ports [$port bus_name]
      }
    }
    $iterator finish
  }
  set model_ports [lsort $model_ports]
  set model_supplies [lsort $model_supplies]
  check liberty_$corner [expr {$model_ports eq $signal_ports && $model_supplies eq $supply_ports}] \
    "[llength $model_ports] signal and [llength $model_supplies] pg pins in $::env(DESIGN_NAME)_$corner,\
    [llength $signal_ports] signal and [llength $supply_ports] supply ports in the database"
}

if {$failures > 0} {
  puts "views: $failures checks failed"
  exit 1
}
puts "views: every check passed"
