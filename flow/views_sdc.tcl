source $::env(FLOW_DIR)/views.tcl

# both sign-off corners, so the port reference register is the one nearest the mean at each
set mode $::env(VIEW_MODE)
define_corners slow fast
read_view_libraries slow slow
read_view_libraries fast fast
read_db $::env(VIEW_ODB)
read_view_parasitics slow
read_view_constraints $mode
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$mode.sdc
