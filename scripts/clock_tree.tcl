set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(SIGNOFF_MODE)
set database $::env(CLOCK_TREE_ODB)
set parasitics $::env(CLOCK_TREE_SPEF)

# the core tree starts at the test mux output
set tree_root u_test_mux.u_output/Y
set core_clocks [dict create fast clk_a reduced clk_b]

# libraries of one corner, the same files as the platform's
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list \
    AO_${flavour}_${process}_nldm_211120.lib.gz \
    INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
    OA_${flavour}_${process}_nldm_211120.lib.gz \
    SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
    SEQ_${flavour}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
# the macros have a typical view only
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

foreach path [list $database $parasitics] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no file $path"
  }
}
read_db $database
read_spef $parasitics

# The SDC measures port budgets from the mean clock arrival, which needs the tree marked as
# built before it is read.
set ::clock_tree_built 1
read_sdc constraints/cormorant_trm.sdc
set_propagated_clock [all_clocks]
set core_clock [dict get $core_clocks $mode]
if {[sta::find_pin $tree_root] eq "NULL"} {
  error "no pin $tree_root"
}
sta::worst_slack_cmd max

# a clock net left without parasitics would read as a short wire
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
foreach line [split $annotation \n] {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL" || ![sta::is_clock $pin] || [$pin net] eq "NULL"} {
    continue
  }
  if {[llength [get_pins -of_objects [$pin net]]] > 1} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  error "[llength $missing] clock drivers have no parasitics in $parasitics, such as [lindex $missing 0]"
}

# Edge of the clock pin that clocks the sink, or nothing for a clock gate. A macro write clock
# has no output arc, so its setup and hold checks give the edge.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational setup hold}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Latency from the clock port, taken midway between the early and late arrival so that the
# derates cancel, and only over paths through the tree root.
proc latency {pin edge clock root} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> source] || $source ne $clock} {
        continue
      }
      set through 0
      foreach step [$path pins] {
        if {[get_full_name $step] eq $root} {
          set through 1
        }
      }
      if {$through} {
        lappend times [expr {[$path arrival] - [[$path start_path] arrival]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# register and macro clock pins, by name since some macro pins are also register clock pins
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || ![[$db_inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_load] && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set registers {}
set macros {}
foreach pin [dict values $sinks] {
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set time [latency $pin $edge $core_clock $tree_root]
  if {$time eq ""} {
    continue
  }
  set entry [list [expr {$time * 1e12}] [get_full_name $pin]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
if {![llength $registers]} {
  error "$core_clock reaches no register through $tree_root"
}

# figures in ps
set registers [lsort -real -index 0 $registers]
set all [lsort -real -index 0 [concat $registers $macros]]
set total 0.0
foreach entry $all {
  set total [expr {$total + [lindex $entry 0]}]
}
lassign [lindex $all 0] first first_pin
lassign [lindex $all end] last last_pin
set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
puts [format "CLOCK_TREE %s %s %s %d %d %.1f %.1f %.1f %.1f" $mode $corner $core_clock \
  [llength $registers] [llength $macros] $first [expr {$total / [llength $all]}] $last $skew]
puts "CLOCK_TREE_EARLIEST $first_pin"
puts "CLOCK_TREE_LATEST $last_pin"
puts "CLOCK_TREE_SKEW [lindex $registers 0 1] [lindex $registers end 1]"
