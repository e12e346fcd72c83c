# run by 'make run': one database in one mode, both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set stage [file rootname [file tail $::env(REPORT_ODB)]]
set mode $::env(REPORT_MODE)

set ::env(SIGNOFF_MODE) $mode
set built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/timing_${stage}_$mode.txt w]
foreach corner {slow fast} {
  puts $report [format "%s %s %s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, TNS %.0f ps" $stage $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 12 -sort_by_slack -format end -digits 1 \
  >> $::env(REPORTS_DIR)/timing_${stage}_$mode.txt
report_checks -path_delay min -scenes fast -group_path_count 8 -sort_by_slack -format end -digits 1 \
  >> $::env(REPORTS_DIR)/timing_${stage}_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/timing_${stage}_$mode.txt
