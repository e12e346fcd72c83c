source $::env(FLOW_DIR)/views.tcl

# one corner a session, because with several corners loaded write_timing_model gives each of
# them the clock-to-output delays of the slowest
set corner $::env(VIEW_CORNER)
read_view_libraries $corner
read_db $::env(VIEW_ODB)
read_view_parasitics $corner

# write_timing_model adds a port's driving cell to every arc that starts there, the clock's
# included, so the fast mode is read without the drivers and the top applies its own
set ::driving_cells 0
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::driving_cells
}
read_view_constraints fast
puts "views: $::driving_cells set_driving_cell commands left out"
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# the constraints ask for clock arrivals part way through, and the timer keeps the parasitics
# that it reduced then, so they are read again once the constraints are complete
read_view_parasitics $corner

# the model counts source latency into every arc, and the top supplies its own
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model

# write_timing_model gives the supply ports as signal inputs and leaves out the semicolon after
# the area, so both are mended
set handle [open $model]
set text [read $handle]
close $handle
if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  error "no area statement in $model"
}
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
  error "no nominal voltage in $model"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set level $voltage
    }
    GROUND {
      set type primary_ground
      set level 0
    }
    default {
      continue
    }
  }
  set pin_pattern "\n(\\s*)pin\\(\"?$name\"?\\)\\s*\\{\[^{}\]*\\}"
  set pg_pin "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $pin_pattern $text $pg_pin text] != 1} {
    error "no pin $name in $model"
  }
  append voltage_maps "\n${indent}voltage_map ($name, $level);"
}
regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1$voltage_maps" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle
