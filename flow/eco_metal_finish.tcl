# Metal-only change, step 4: the database with the touched nets' new wires. Proves that no cell
# was added, moved or resized (fill included) and that every net is routed, and writes the stage's
# database for the final report and the GDS. The slacks are read by flow/eco_metal_slack.tcl in a
# session of its own, since extraction rewrites every wire of the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_3_metal_spliced.odb 6_start.sdc
set block [ord::get_db_block]
set started [clock seconds]

set cells [dict create]
set file [open $::env(OBJECTS_DIR)/metal_cells.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
if {![dict size $cells]} {
  error "metal: $::env(OBJECTS_DIR)/metal_cells.txt lists no cell"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved || [dict size $cells] != [llength [$block getInsts]]} {
  error "metal: $moved cells added, moved or resized ([llength [$block getInsts]] against [dict size $cells])"
}
puts "metal: [dict size $cells] cells, fill included, in their places and sizes"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1} {
    puts "metal: net [$net getName] with $pins pins has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "metal: $unrouted nets unrouted"
}

write_def $::env(REPORTS_DIR)/metal_after.def
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal: [expr {[clock seconds] - $started}] s to check the change"
