# Metal-only change: slacks of a database (METAL_SLACK_DB, the start or the change) in a session
# that writes nothing, since extraction rewrites every wire of the database in memory (it orders
# them and drops the router's patches). The endpoints are those that flow/eco_metal.tcl listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_SLACK_DB) 6_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_metal_timing.tcl
set file [open $::env(OBJECTS_DIR)/metal_endpoints.txt]
set endpoints [lsearch -all -inline -not [split [read $file] \n] ""]
close $file
if {![llength $endpoints]} {
  puts "metal: the change touches no register's data pin"
}
metal_timing $::env(METAL_SLACK_STAGE) $endpoints
