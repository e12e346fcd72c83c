proc view_libraries {corner} {
  switch $corner {
    slow {
      return $::env(SLOW_LIB_FILES)
    }
    typical {
      return [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)]
    }
    fast {
      return $::env(FAST_LIB_FILES)
    }
    default {
      error "unknown corner $corner"
    }
  }
}

proc read_view_libraries {corner {scene ""}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library [view_libraries $corner] {
    if {$scene eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $scene $library
    }
  }
}

# the notch is the box that the floorplan obstructs on every routing layer at the die's
# northeast corner, returned in database units as {x_min y_min x_max y_max}
proc database_notch {block} {
  set die [$block getDieArea]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -unique $boxes]
  if {[llength $boxes] != 1} {
    error "expected one notch obstruction at the northeast corner, found [llength $boxes]: $boxes"
  }
  return [lindex $boxes 0]
}

proc read_view_parasitics {corner} {
  read_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# the committed constraints for one mode, as sign-off reads them on a routed database
proc read_view_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
