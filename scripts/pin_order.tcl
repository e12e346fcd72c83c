source flow/views.tcl

set database $::env(PIN_ORDER_ODB)
set lef $::env(PIN_ORDER_LEF)
set rst $::env(PIN_ORDER_RST)

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach path [list $database $lef] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no file $path"
  }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die of $database does not start at 0, 0"
}
set side_length [$die xMax]
lassign [database_notch $block] notch_x notch_y

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The walk goes around the L with the inside on its left, starting at the northwest corner.
# Each edge's key grows in the walking direction.
set edges {west south east notch_south notch_west north}
set edge_names [dict create \
  west "West" south "South" east "South arm, east" \
  notch_south "Notch, south" notch_west "Notch, west" north "North"]
set edge_directions [dict create \
  west "north to south" south "west to east" east "south to north" \
  notch_south "east to west" notch_west "south to north" north "east to west"]
set edge_layers [dict create west M4 south M5 east M4 notch_south M5 notch_west M4 north M5]

# edge of a pin shape, or "inside" if it touches no edge of the L
proc pin_edge {x_min y_min x_max y_max} {
  if {$x_min == 0} {
    return west
  }
  if {$y_min == 0} {
    return south
  }
  if {$x_max == $::side_length && $y_max <= $::notch_y} {
    return east
  }
  if {$y_max == $::side_length && $x_max <= $::notch_x} {
    return north
  }
  if {$x_max == $::notch_x && $y_min >= $::notch_y} {
    return notch_west
  }
  if {$y_max == $::notch_y && $x_min >= $::notch_x} {
    return notch_south
  }
  return inside
}

proc walk_key {edge x y} {
  switch $edge {
    west {return [expr {-$y}]}
    south {return $x}
    east {return $y}
    notch_south {return [expr {-$x}]}
    notch_west {return $y}
    north {return [expr {-$x}]}
  }
  return 0
}

# interfaces by port name, as in the RTL's port list
set interfaces {
  {fab_req_*} "fabric requests"
  {fab_cpl_*} "fabric completions"
  {xlat_req_*} "translation unit requests"
  {host_cpl_*} "host completions"
  {ring_in_* ring_out_* ring_node_id*} "register ring"
  {clk_ring ring_rst_n} "ring clock and reset"
  {clk_a clk_b clk_scan core_rst_n rate_sel} "core clocks and straps"
  {scan_*} "test"
}
proc interface_of {name} {
  foreach {patterns interface} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  return ""
}

proc bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    return [list $bus $index]
  }
  return [list $name ""]
}

# one shape per signal pin: layer, bounding box and centre
proc pin_shape {boxes} {
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set edge [pin_edge $x_min $y_min $x_max $y_max]
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  return [dict create layer [join $layers ,] edge $edge x $x y $y key [walk_key $edge $x $y]]
}

# ports of the database
set pins [dict create]
set supplies [dict create]
set unknown {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [lsort -unique [lmap box $boxes {lindex $box 0}]]
    continue
  }
  if {![llength $boxes]} {
    error "port $name has no pin"
  }
  set interface [interface_of $name]
  if {$interface eq ""} {
    lappend unknown $name
  }
  set pin [pin_shape $boxes]
  dict set pin direction [string tolower [$bterm getIoType]]
  dict set pin interface $interface
  dict set pins $name $pin
}
check interfaces [expr {[llength $unknown] == 0}] \
  "[llength $unknown] of [dict size $pins] signal ports have no interface by their name [lrange $unknown 0 9]"

# order along each edge
proc edge_order {pins} {
  set order [dict create]
  foreach edge [concat $::edges inside] {
    dict set order $edge {}
  }
  dict for {name pin} $pins {
    dict lappend order [dict get $pin edge] [list [dict get $pin key] $name]
  }
  foreach edge [dict keys $order] {
    dict set order $edge [lmap entry [lsort -integer -index 0 [dict get $order $edge]] {lindex $entry 1}]
  }
  return $order
}
set order [edge_order $pins]

# abstract, read back as a library of its own
set failures_before_lef $failures
read_lef $lef
set library [[ord::get_db] findLib [file rootname [file tail $lef]]]
set master "NULL"
if {$library ne "NULL"} {
  set master [$library findMaster [$block getName]]
}
if {$master eq "NULL"} {
  error "$lef has no macro [$block getName]"
}
lassign [$master getOrigin] origin_x origin_y
check lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && $origin_x == 0 && $origin_y == 0}] \
  "[microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [lsort -unique [lmap box $boxes {lindex $box 0}]]
  } elseif {[llength $boxes]} {
    dict set lef_pins [$mterm getName] [pin_shape $boxes]
  } else {
    dict set lef_pins [$mterm getName] [dict create layer "" edge inside x 0 y 0 key 0]
  }
}

# every port in both, on the same edge and layer, and in the same order along each edge
set only_database [lmap name [dict keys $pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set only_lef [lmap name [dict keys $lef_pins] {expr {[dict exists $pins $name] ? [continue] : $name}}]
check lef_ports [expr {[llength $only_database] == 0 && [llength $only_lef] == 0}] \
  "[dict size $lef_pins] signal pins in the abstract, [dict size $pins] in the database;\
  only in the database: [lrange $only_database 0 9]; only in the abstract: [lrange $only_lef 0 9]"
set moved {}
dict for {name pin} $pins {
  if {![dict exists $lef_pins $name]} {
    continue
  }
  set other [dict get $lef_pins $name]
  foreach field {edge layer} {
    if {[dict get $pin $field] ne [dict get $other $field]} {
      lappend moved "$name [dict get $pin $field] in the database, [dict get $other $field] in the abstract"
    }
  }
}
check lef_edges_layers [expr {[llength $moved] == 0}] "[llength $moved] pins differ: [lrange $moved 0 4]"
set lef_order [edge_order $lef_pins]
foreach edge $edges {
  set ours [dict get $order $edge]
  set theirs [dict get $lef_order $edge]
  set first ""
  for {set index 0} {$index < max([llength $ours], [llength $theirs])} {incr index} {
    if {[lindex $ours $index] ne [lindex $theirs $index]} {
      set first "from position [expr {$index + 1}]: [lindex $ours $index] in the database, [lindex $theirs $index] in the abstract"
      break
    }
  }
  check lef_order_$edge [expr {$first eq ""}] "[llength $ours] pins in the database, [llength $theirs] in the abstract $first"
}
set supply_problems {}
dict for {name layers} $supplies {
  if {![dict exists $lef_supplies $name]} {
    lappend supply_problems "$name missing"
  } elseif {[dict get $lef_supplies $name] ne $layers} {
    lappend supply_problems "$name on $layers in the database, [dict get $lef_supplies $name] in the abstract"
  }
}
foreach name [dict keys $lef_supplies] {
  if {![dict exists $supplies $name]} {
    lappend supply_problems "$name only in the abstract"
  }
}
check lef_supplies [expr {[llength $supply_problems] == 0 && [dict size $supplies] > 0}] \
  "[dict size $supplies] supply ports ([join [dict keys $supplies] {, }]) [join $supply_problems {; }]"

set lef_failures [expr {$failures - $failures_before_lef}]

# pin plan of the specification
set inside [dict get $order inside]
check plan_on_edge [expr {[llength $inside] == 0}] "[llength $inside] pins touch no edge of the L [lrange $inside 0 9]"
set plan_edges [dict create \
  "fabric requests" west \
  "fabric completions" west \
  "translation unit requests" {notch_west notch_south} \
  "host completions" south \
  "register ring" east \
  "ring clock and reset" east \
  "core clocks and straps" south \
  "test" north]
dict for {interface wanted} $plan_edges {
  set members [dict keys [dict filter $pins script {name pin} {expr {[dict get $pin interface] eq $interface}}]]
  set stray [lmap name $members {expr {[dict get $pins $name edge] in $wanted ? [continue] : "$name ([dict get $pins $name edge])"}}]
  check "plan_edge {$interface}" [expr {[llength $members] > 0 && [llength $stray] == 0}] \
    "[llength $members] pins, planned on [join $wanted { and }], [llength $stray] elsewhere [lrange $stray 0 4]"
}
set wrong_layer {}
dict for {name pin} $pins {
  set edge [dict get $pin edge]
  if {$edge ne "inside" && [dict get $pin layer] ne [dict get $edge_layers $edge]} {
    lappend wrong_layer "$name [dict get $pin layer] on $edge"
  }
}
check plan_layers [expr {[llength $wrong_layer] == 0}] \
  "west, east and notch west edges on M4, south, north and notch south edges on M5; [llength $wrong_layer] pins not [lrange $wrong_layer 0 4]"
set wrong_supply [dict keys [dict filter $supplies script {name layers} {expr {$layers ne "M9"}}]]
check plan_supplies [expr {[llength $wrong_supply] == 0}] "supply pins on M9; not on M9: $wrong_supply"

# bits of each bus next to each other on one edge, in bit order along it
set buses [dict create]
foreach edge $edges {
  set position 0
  foreach name [dict get $order $edge] {
    lassign [bus_of $name] bus index
    if {$index ne ""} {
      dict lappend buses $bus [list $edge $position $index]
    }
    incr position
  }
}
set scattered {}
dict for {bus bits} $buses {
  set bus_edges [lsort -unique [lmap bit $bits {lindex $bit 0}]]
  set positions [lmap bit $bits {lindex $bit 1}]
  set indices [lmap bit $bits {lindex $bit 2}]
  set step [expr {[lindex $indices 1] - [lindex $indices 0]}]
  set ordered [expr {[llength $bus_edges] == 1 && abs($step) == 1}]
  for {set bit 1} {$ordered && $bit < [llength $bits]} {incr bit} {
    if {[lindex $positions $bit] != [lindex $positions $bit-1] + 1 || [lindex $indices $bit] != [lindex $indices $bit-1] + $step} {
      set ordered 0
    }
  }
  if {!$ordered} {
    lappend scattered $bus
  }
}
check plan_bit_order [expr {[llength $scattered] == 0}] \
  "[dict size $buses] buses, [llength $scattered] not in bit order in one run on one edge $scattered"

# west edge, north to south: completion header and control, fabric requests, completion data
proc west_group {name} {
  if {[string match fab_cpl_data* $name]} {
    return "completion data"
  }
  if {[string match fab_req_* $name]} {
    return "fabric requests"
  }
  if {[string match fab_cpl_* $name]} {
    return "completion header and control"
  }
  return "other"
}
set groups {}
foreach name [dict get $order west] {
  set group [west_group $name]
  if {[lindex $groups end] ne $group} {
    lappend groups $group
  }
}
set planned_west {{completion header and control} {fabric requests} {completion data}}
check plan_west_order [expr {$groups eq $planned_west}] "north to south: [join $groups {, }]"

# host data in slice order under the facing pairs of coalescing macros that hold the slices
set slice_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_cpl_merge\.g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} {
    dict set slice_macros $slice $inst
  }
}
proc facing_pair {inst macros} {
  set box [$inst getBBox]
  set partner ""
  foreach other [dict values $macros] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
      continue
    }
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} {
      if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
        set partner $other
      }
    }
    if {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} {
      if {$partner eq "" || [$other_box xMax] > [[$partner getBBox] xMax]} {
        set partner $other
      }
    }
  }
  if {$partner eq ""} {
    return ""
  }
  set partner_box [$partner getBBox]
  return [list [expr {min([$box xMin], [$partner_box xMin])}] [expr {max([$box xMax], [$partner_box xMax])}]]
}
set slices [llength [lsort -unique [lmap name [dict keys $pins] {
  expr {[regexp {^host_cpl_data\[(\d+)\]$} $name -> index] ? $index / 64 : [continue]}
}]]]
set pairs [dict create]
for {set slice 0} {$slice < $slices} {incr slice} {
  if {[dict exists $slice_macros $slice]} {
    set span [facing_pair [dict get $slice_macros $slice] $slice_macros]
    if {$span ne ""} {
      dict set pairs $slice $span
    }
  }
}
check plan_slice_macros [expr {$slices > 0 && [dict size $pairs] == $slices}] \
  "$slices slices of host data, [dict size $slice_macros] coalescing macros, [dict size $pairs] of the slices in a facing pair"
set beyond {}
dict for {name pin} $pins {
  if {![regexp {^host_cpl_data\[(\d+)\]$} $name -> index] || ![dict exists $pairs [expr {$index / 64}]]} {
    continue
  }
  lassign [dict get $pairs [expr {$index / 64}]] left right
  if {[dict get $pin x] < $left || [dict get $pin x] > $right} {
    lappend beyond [list $index $name]
  }
}
set beyond [lmap entry [lsort -integer -index 0 $beyond] {lindex $entry 1}]
set spans [lmap span [lsort -unique [dict values $pairs]] {
  format "%s to %s" {*}[lmap value $span {microns $value}]
}]
check plan_host_slices [expr {[llength $beyond] == 0}] \
  "[llength $beyond] host data pins beyond the x span of the facing pair that holds their slice [lrange $beyond 0 2]\
  [expr {[llength $beyond] > 3 ? "... [lindex $beyond end]" : ""}] (pairs at x [join $spans { and }] um)"

# core clocks and straps in the clock corridor, between the coalescing block and the notch
set block_east [tcl::mathfunc::max {*}[lmap inst [dict values $slice_macros] {[$inst getBBox] xMax}]]
set outside_corridor {}
set south [dict get $order south]
dict for {name pin} $pins {
  if {[dict get $pin interface] eq "core clocks and straps"} {
    set x [dict get $pin x]
    if {[dict get $pin edge] ne "south" || $x < $block_east || $x > $notch_x} {
      lappend outside_corridor $name
    }
  }
}
check plan_corridor [expr {[llength $outside_corridor] == 0}] \
  "core clock and strap pins between x [microns $block_east] and [microns $notch_x] um; outside: $outside_corridor"
set clk_a_position [lsearch $south clk_a]
set clk_b_position [lsearch $south clk_b]
check plan_rate_clocks [expr {$clk_a_position >= 0 && $clk_b_position >= 0 && abs($clk_a_position - $clk_b_position) == 1}] \
  "clk_a and clk_b side by side on the south edge"

# runs of one bus along an edge, for the summary
proc runs {names} {
  set runs {}
  set current ""
  foreach name $names {
    lassign [bus_of $name] bus index
    if {$current ne "" && [lindex $current 0] eq $bus && $index ne "" && [lindex $current 2] ne ""} {
      lset current 2 $index
    } else {
      if {$current ne ""} {
        lappend runs $current
      }
      set current [list $bus $index $index]
    }
  }
  if {$current ne ""} {
    lappend runs $current
  }
  return [lmap run $runs {
    lassign $run bus first last
    expr {$first eq "" ? "``$bus``" : ($first == $last ? "``$bus\[$first\]``" : "``$bus\[$first:$last\]``")}
  }]
}

proc simple_table {columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths column $columns {format %-*s $width $column}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# reStructuredText for the integration notes
file mkdir [file dirname $rst]
set hash [string range [lindex [exec sha256sum $database] 0] 0 15]
set output [open $rst w]
puts $output ".. Generated by scripts/pin_order from [file tail $database] (SHA-256 $hash...), checked against\n   [file tail $lef]. Do not edit.\n"
puts $output "Pin order\n---------\n"
if {$lef_failures == 0} {
  set agreement "whose pins are on the same edges and layers, in the same order, in the abstract"
} else {
  set agreement "whose pins differ from those of the abstract"
}
puts $output "The tables below are generated by ``scripts/pin_order`` from the routed database\n``[file tail $database]`` (SHA-256 ``$hash...``), $agreement\n``[file tail $lef]``."
puts $output "The die is [microns $side_length] um square, and the notch lies above and right of\n([microns $notch_x], [microns $notch_y]) um."
puts $output "The pins are listed in order around the L, starting at the northwest corner and going down\nthe west edge, so that the block lies to the left. Coordinates are pin centres in um from the\nsouthwest corner of the die.\n"
set rows {}
foreach edge $edges {
  set names [dict get $order $edge]
  if {![llength $names]} {
    continue
  }
  lappend rows [list [dict get $edge_names $edge] [dict get $edge_directions $edge] \
    [join [lsort -unique [lmap name $names {dict get $pins $name layer}]] ", "] [llength $names] [join [runs $names] ", "]]
}
puts $output ".. list-table::\n   :header-rows: 1\n   :widths: 16 14 8 8 54\n"
puts $output "   * - Edge\n     - Order\n     - Layer\n     - Pins\n     - Ports in order"
foreach row $rows {
  puts $output "   * - [join $row "\n     - "]"
}
puts $output ""
puts $output "The supply pins [join [dict keys $supplies] { and }] are the straps on [join [lsort -unique [concat {*}[dict values $supplies]]] {, }].\n"
foreach edge $edges {
  set names [dict get $order $edge]
  if {![llength $names]} {
    continue
  }
  set title "[dict get $edge_names $edge] edge, [dict get $edge_directions $edge]"
  puts $output "$title\n[string repeat ~ [string length $title]]\n"
  set rows {}
  set position 1
  foreach name $names {
    set pin [dict get $pins $name]
    lappend rows [list $position "``$name``" [dict get $pin direction] [dict get $pin interface] [dict get $pin layer] \
      [microns [dict get $pin x]] [microns [dict get $pin y]]]
    incr position
  }
  puts $output "[simple_table {Order Port Direction Interface Layer {X (um)} {Y (um)}} $rows]\n"
}
close $output
puts "pin order written to $rst"

if {$failures} {
  puts "pin_order: FAIL, $lef_failures checks against the abstract and [expr {$failures - $lef_failures}] of the pin plan failed"
  exit 1
}
puts "pin_order: PASS, [dict size $pins] signal pins on [llength [lmap edge $edges {expr {[llength [dict get $order $edge]] ? $edge : [continue]}}]] edges"
exit 0
