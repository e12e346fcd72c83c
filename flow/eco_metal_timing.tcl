# Slacks on the extraction of the sign-off views in the main sign-off mode (fast), with the
# constraints read after the parasitics as in the timing ECO. The flow's own mode leaves scan_en
# free and times other hold paths.
proc metal_timing {stage endpoints} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/metal_[string map {" " _} $stage].spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) fast
  read_sdc $::env(CONSTRAINTS)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    puts [format "metal: %s, fast mode, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  foreach pin $endpoints {
    foreach corner {slow fast} {
      set slacks {}
      foreach check {max min} {
        set path [find_timing_paths -to [get_pins $pin] -path_delay $check -scenes $corner]
        if {![llength $path]} {
          error "metal: no $check path to $pin at the $corner corner"
        }
        lappend slacks [get_property [lindex $path 0] slack]
      }
      puts [format "metal: %s, fast mode, %s, %s corner: setup slack %.1f ps, hold slack %.1f ps" $stage $pin $corner {*}$slacks]
    }
  }
}
