source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(FLOW_DIR)/clock.tcl
set block [ord::get_db_block]

foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_$corner)
  if {![file exists $spef]} {
    error "eco: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
# The constraints come after the parasitics: each port delay counts from the register that
# is at the mean clock arrival when they are read. Read before the parasitics, they took a
# register that the extracted wires make 23 ps later at the fast corner, so the sixth pass's
# ECO read hold +4.5 ps where sign-off read -3.6 ps on fabric header inputs.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# where every instance stands and what it is, to find what repair changed
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The clock mux cells are held (dont_touch) from the floorplan on, so the power grid's
# global_connect passed them by and their supply pins are on no net. They are connected here.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
set open 0
foreach inst $held {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "eco: [llength $held] held cells, $open supply pins still open"

foreach inst $held {
  $inst setDoNotTouch 1
}
if {$open > 0} {
  error "eco: $open supply pins of held cells are on no net"
}

proc eco_slacks {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}
set started [clock seconds]
eco_slacks "before repair (views' parasitics)"

remove_fillers
global_route -start_incremental

# core_rst_n reaches the held mux cells, so the flow's port buffering can pass it by. Where its
# net drives more than one buffer, it gets a buffer beside its pin.
set port [$block findBTerm core_rst_n]
set loads [[$port getNet] getITerms]
if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set bpin [lindex [$port getBPins] 0]
  set box [$bpin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets core_rst_n] -location $location \
    -buffer_name eco_input_core_rst_n
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# On the fourth pass's parasitics 40 SE pins of clock gate copies were at up to 418 ps, all on one
# scan enable net of 108 loads over 73 um, and repair_design put 87 of the loads under one buffer
# that it judged without wire. So the loads of every clock gate enable net with a pin within 10%
# of the libraries' default max_transition (320 ps) are split by position, in columns and then
# rows, under buffers of 24 loads at most.
set slew_limit [expr {320 * 0.9}]
set group_size 24
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > $group_size + 1
        && [get_property [get_pins [$inst getName]/SE] slew_max] > $slew_limit} {
      dict set enable_nets [$net getName] $net
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set enable_buffers 0
dict for {name net} $enable_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  set groups [expr {int(ceil(double([llength $loads]) / $group_size))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set loads [lsort -integer -index 0 $loads]
  for {set column 0} {$column < $columns} {incr column} {
    set column_loads [lsort -integer -index 1 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $column_loads]} {incr first $group_size} {
      set group [lrange $column_loads $first [expr {$first + $group_size - 1}]]
      set pins {}
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load x y pin
        lappend pins [get_pins $pin]
        incr x_sum $x
        incr y_sum $y
      }
      set location [list [expr {double($x_sum) / [llength $group] / $dbu}] [expr {double($y_sum) / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins -location $location \
        -buffer_name eco_enable_buffer_
      incr enable_buffers
    }
  }
}
puts "eco: [dict size $enable_nets] clock gate enable nets split under $enable_buffers buffers"

# slew elsewhere, then setup and hold with the margins that the extracted parasitics were found
# to need against the sign-off timing
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold repair buffers a net and so drops that net's extracted wire; where the wire is most of
# the path's delay it then sees no gain and leaves the endpoint (RSZ-0064), as on the sixth
# pass's fabric header inputs, whose last net is a 17 fF wire. Each endpoint still under half
# the margin gets delay cells in front of its pin, as many as its deficit to the full margin
# needs at 10 ps a cell. One HB1xp67 there measured 21.5 ps at the fast corner, less 7.7 ps
# of hold time that the flip-flop gains from the sharper slew at D. Setup must keep three
# times that delay a cell, plus its margin, at the pin.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cell_ps 10.0
set hold_floor [expr {$::env(ECO_HOLD_MARGIN) / 2.0}]
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_floor] {
  set pin [get_property $path endpoint]
  lappend misses [list [get_full_name $pin] [get_property $path slack] [get_property $pin slack_max] \
    [$pin is_top_level_port]]
}
set dbu [$block getDbUnitsPerMicron]
set hold_cells 0
set hold_pins 0
foreach miss $misses {
  lassign $miss name slack setup is_port
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $hold_cell_ps))}]
  if {$is_port || $setup < $count * 3 * $hold_cell_ps + $::env(ECO_SETUP_MARGIN)} {
    puts [format "eco: hold at %s left at %.1f ps (setup slack %.1f ps)" $name $slack $setup]
    continue
  }
  set pin [get_pins $name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold_delay_ \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "eco: hold at %s %.1f ps, %d delay cells" $name $slack $count]
  incr hold_cells $count
  incr hold_pins
}
puts "eco: $hold_cells delay cells at $hold_pins endpoints that hold repair left under $hold_floor ps"

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {[lindex $before($name) 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets touched"
eco_slacks "after repair (changed nets without parasitics)"

global_route -end_incremental

# With the wires of untouched nets kept, the router stopped twice with DRT-1231 on unchanged
# flip-flops (an SE pin in iteration 0, an SI pin in iteration 2). Each pin reached 2 to 32 nm past
# the edge of that iteration's routing window, and the router gives up when a window takes in a pin
# with none of the pin's access points inside it. The full routes of these placements never did, so
# every signal wire goes and the router builds the whole layout from the kept guides.
if {[dict size $touched] == 0} {
  puts "eco: no cell changed, the routing is kept"
} else {
  set torn 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
  puts "eco: $torn wires torn up, guides kept"
  puts "eco: repair and legalization took [expr {[clock seconds] - $started}] s"

  set routed [clock seconds]
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  puts "eco: detailed route took [expr {[clock seconds] - $routed}] s, [detailed_route_num_drvs] violations left"
  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

puts "eco: [expr {[clock seconds] - $started}] s from repair to fill"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
