source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the views' extraction, so that the figures compare with those before the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/eco_final.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS_DIR)/eco_final.spef
}
# the constraints after the parasitics, as in the ECO stage (flow/eco.tcl)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  puts [format "eco: after the ECO (extracted), %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -violators
