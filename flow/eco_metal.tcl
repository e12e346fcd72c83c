# Metal-only change, step 1: makes the change list's connections on the release's routed database,
# tears up the touched nets' wires and writes the changed database, its DEF for the scratch route
# (flow/eco_metal_route.py), the touched nets, the cells as they stand and the endpoints to time.
# Nothing here extracts parasitics: extraction rewrites every wire of the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set started [clock seconds]
write_def $::env(REPORTS_DIR)/metal_before.def

# change list: 'cut INST/PIN' takes a pin off its net; 'join INST/PIN INST/PIN' puts the second
# pin on the first one's net, a new net if the first has none
proc metal_pin {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "metal: '$name' is not INST/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}

set changes {}
set file [open $::env(METAL_CHANGE)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^cut\s+(\S+)$} $line -> pin]} {
    lappend changes [list cut [metal_pin $pin]]
  } elseif {[regexp {^join\s+(\S+)\s+(\S+)$} $line -> from to]} {
    lappend changes [list join [metal_pin $from] [metal_pin $to]]
  } else {
    error "metal: $::env(METAL_CHANGE):$number: unparsed line '$line'"
  }
}
close $file
if {![llength $changes]} {
  error "metal: $::env(METAL_CHANGE) holds no change"
}

# endpoints of the change: data pins of the registers that it touches
set endpoints {}
foreach change $changes {
  foreach iterm [lrange $change 1 end] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set endpoints [lsort -unique $endpoints]

# cells as they stand, to prove that none is added, moved or resized
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set touched [dict create]
proc metal_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
# Spares and their tie nets are held (dont_touch) against the tools, which also refuses these
# edits: the hold is lifted for the change and put back after it.
set held_insts {}
set held_nets {}
foreach change $changes {
  foreach iterm [lrange $change 1 end] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held_insts $inst
      $inst setDoNotTouch 0
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held_nets [$net getName]
      $net setDoNotTouch 0
    }
  }
}
set created 0
foreach change $changes {
  lassign $change operation first second
  if {$operation eq "cut"} {
    metal_touch [$first getNet]
    $first disconnect
    continue
  }
  set net [$first getNet]
  if {$net eq "NULL"} {
    set inst [$first getInst]
    set net [odb::dbNet_create $block "metal_[$inst getName]_[[$first getMTerm] getName]"]
    $first connect $net
    incr created
  }
  metal_touch [$second getNet]
  $second disconnect
  $second connect $net
  metal_touch $net
}
foreach inst [lsort -unique $held_insts] {
  $inst setDoNotTouch 1
}
foreach name [lsort -unique $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts "metal: [llength $changes] changes, [dict size $touched] nets touched, $created nets created"

# Wires of the touched nets go, every other wire stays as it is: the route runs in a scratch
# session (flow/eco_metal_route.py) in which every other net is special wiring, so that the
# detailed router can neither read nor move it, and its wires are copied back into this database
# (flow/eco_metal_splice.py). The fill stays in place.
set torn 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "metal: $torn wires torn up"

set file [open $::env(REPORTS_DIR)/metal_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $::env(OBJECTS_DIR)/metal_cells.txt w]
dict for {name cell} $cells {
  puts $file [list $name {*}$cell]
}
close $file
set file [open $::env(OBJECTS_DIR)/metal_lefs.txt w]
puts $file [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $file
set file [open $::env(OBJECTS_DIR)/metal_endpoints.txt w]
puts $file [join $endpoints \n]
close $file
write_def $::env(OBJECTS_DIR)/7_1_metal_change.def
orfs_write_db $::env(RESULTS_DIR)/7_1_metal_change.odb
puts "metal: [expr {[clock seconds] - $started}] s for the change"
