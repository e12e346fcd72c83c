source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(FLOW_DIR)/clock.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_$corner)
  if {![file exists $spef]} {
    error "eco: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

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

# slew at the SE pins of the clock gate copies (long scan enable nets), then setup and hold with
# the margins that the extracted parasitics were found to need against the sign-off timing
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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
