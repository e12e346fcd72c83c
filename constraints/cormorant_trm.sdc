# sign-off gives the mode in SIGNOFF_MODE, the flow in SDC_MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode fast
}

# clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1600 [get_ports clk_b]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

foreach clock {clk_a clk_b clk_ring clk_scan} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# mode selection
switch $mode {
  fast {
    set core_clock clk_a
    # rate mux passes clk_a
    set_case_analysis 0 [get_ports rate_sel]
    # test mux passes the rate mux output
    set_case_analysis 0 [get_ports scan_mode]
    # functional capture, scan multiplexers and clock gate overrides off
    set_case_analysis 0 [get_ports scan_en]
    # clk_a enable of the rate mux is set, so clk_a reaches the core clock tree
    set_case_analysis 1 [get_pins u_rate_mux.u_enable0/QN]
    # clk_b enable of the rate mux is clear, so clk_b stops at the rate mux
    set_case_analysis 0 [get_pins u_rate_mux.u_enable1/QN]
    # functional enable of the test mux is set
    set_case_analysis 1 [get_pins u_test_mux.u_enable0/QN]
    # clk_scan enable of the test mux is clear, so clk_scan stops at the test mux
    set_case_analysis 0 [get_pins u_test_mux.u_enable1/QN]
    # check_setup traces clocks past constants, so clk_b is also cut at the rate mux gate
    set_disable_timing -from B1 -to Y [get_cells u_rate_mux.u_output]
    # check_setup traces clocks past constants, so clk_scan is also cut at the test mux gate
    set_disable_timing -from B1 -to Y [get_cells u_test_mux.u_output]
  }
  reduced {
    set core_clock clk_b
    # rate mux passes clk_b
    set_case_analysis 1 [get_ports rate_sel]
    # test mux passes the rate mux output
    set_case_analysis 0 [get_ports scan_mode]
    # functional capture, scan multiplexers and clock gate overrides off
    set_case_analysis 0 [get_ports scan_en]
    # clk_a enable of the rate mux is clear, so clk_a stops at the rate mux
    set_case_analysis 0 [get_pins u_rate_mux.u_enable0/QN]
    # clk_b enable of the rate mux is set, so clk_b reaches the core clock tree
    set_case_analysis 1 [get_pins u_rate_mux.u_enable1/QN]
    # functional enable of the test mux is set
    set_case_analysis 1 [get_pins u_test_mux.u_enable0/QN]
    # clk_scan enable of the test mux is clear, so clk_scan stops at the test mux
    set_case_analysis 0 [get_pins u_test_mux.u_enable1/QN]
    # check_setup traces clocks past constants, so clk_a is also cut at the rate mux gate
    set_disable_timing -from A1 -to Y [get_cells u_rate_mux.u_output]
    # check_setup traces clocks past constants, so clk_scan is also cut at the test mux gate
    set_disable_timing -from B1 -to Y [get_cells u_test_mux.u_output]
  }
  shift {
    set core_clock clk_scan
    # rate mux held on clk_a, whose path ends at the test mux
    set_case_analysis 0 [get_ports rate_sel]
    # test mux passes clk_scan
    set_case_analysis 1 [get_ports scan_mode]
    # clk_a enable of the rate mux is set, so clk_a still clocks the test mux's functional side
    set_case_analysis 1 [get_pins u_rate_mux.u_enable0/QN]
    # clk_b enable of the rate mux is clear, so clk_b stops at the rate mux
    set_case_analysis 0 [get_pins u_rate_mux.u_enable1/QN]
    # functional enable of the test mux is clear, so clk_a stops at the test mux
    set_case_analysis 0 [get_pins u_test_mux.u_enable0/QN]
    # clk_scan enable of the test mux is set, so clk_scan reaches the core clock tree
    set_case_analysis 1 [get_pins u_test_mux.u_enable1/QN]
    # check_setup traces clocks past constants, so clk_b is also cut at the rate mux gate
    set_disable_timing -from B1 -to Y [get_cells u_rate_mux.u_output]
    # check_setup traces clocks past constants, so the rate mux output is also cut at the test mux gate
    set_disable_timing -from A1 -to Y [get_cells u_test_mux.u_output]
  }
  flow {
    set core_clock clk_a
    # as fast, with scan_en left free so that the flow repairs shift paths too
    # rate mux passes clk_a
    set_case_analysis 0 [get_ports rate_sel]
    # test mux passes the rate mux output
    set_case_analysis 0 [get_ports scan_mode]
    # clk_a enable of the rate mux is set, so clk_a reaches the core clock tree
    set_case_analysis 1 [get_pins u_rate_mux.u_enable0/QN]
    # clk_b enable of the rate mux is clear, so clk_b stops at the rate mux
    set_case_analysis 0 [get_pins u_rate_mux.u_enable1/QN]
    # functional enable of the test mux is set
    set_case_analysis 1 [get_pins u_test_mux.u_enable0/QN]
    # clk_scan enable of the test mux is clear, so clk_scan stops at the test mux
    set_case_analysis 0 [get_pins u_test_mux.u_enable1/QN]
    # check_setup traces clocks past constants, so clk_b is also cut at the rate mux gate
    set_disable_timing -from B1 -to Y [get_cells u_rate_mux.u_output]
    # check_setup traces clocks past constants, so clk_scan is also cut at the test mux gate
    set_disable_timing -from B1 -to Y [get_cells u_test_mux.u_output]
  }
  default {
    error "unknown mode $mode"
  }
}

# boundary conditions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_clock] period]
set core_reference [at_mean_arrival $core_clock]
set ring_period [get_property [get_clocks clk_ring] period]
set ring_reference [at_mean_arrival clk_ring]

# budgets in percent of the period of the clock that times the port
if {$mode eq "shift"} {
  set fabric_percent 50
  set xlat_percent 50
  set host_percent 50
} else {
  set fabric_percent 50
  set xlat_percent 40
  set host_percent 45
}

# fabric completions and requests, west edge
set fabric_inputs [get_ports {fab_cpl_valid fab_cpl_sop fab_cpl_eop fab_cpl_hdr[*] fab_cpl_data[*] fab_req_ready}]
set fabric_outputs [get_ports {fab_cpl_ready fab_req_valid fab_req_hdr[*]}]
set_input_delay {*}$core_reference -max [expr {$fabric_percent * $core_period / 100.0}] $fabric_inputs
set_input_delay {*}$core_reference -min 0 $fabric_inputs
set_output_delay {*}$core_reference -max [expr {$fabric_percent * $core_period / 100.0}] $fabric_outputs
set_output_delay {*}$core_reference -min 0 $fabric_outputs

# translation unit requests, notch edges
set xlat_inputs [get_ports {xlat_req_valid xlat_req_domain[*] xlat_req_hdr[*]}]
set xlat_outputs [get_ports {xlat_req_ready[*]}]
set_input_delay {*}$core_reference -max [expr {$xlat_percent * $core_period / 100.0}] $xlat_inputs
set_input_delay {*}$core_reference -min 0 $xlat_inputs
set_output_delay {*}$core_reference -max [expr {$xlat_percent * $core_period / 100.0}] $xlat_outputs
set_output_delay {*}$core_reference -min 0 $xlat_outputs

# host completions, south edge
set host_inputs [get_ports {host_cpl_ready}]
set host_outputs [get_ports {host_cpl_valid host_cpl_sop host_cpl_eop host_cpl_domain[*] host_cpl_hdr[*] host_cpl_data[*]}]
set_input_delay {*}$core_reference -max [expr {$host_percent * $core_period / 100.0}] $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max [expr {$host_percent * $core_period / 100.0}] $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# core straps, south edge
# rate_sel and scan_mode are held by case analysis in every mode, so these delays time nothing
set strap_inputs [get_ports {rate_sel scan_mode}]
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $strap_inputs
set_input_delay {*}$core_reference -min 0 $strap_inputs

# register ring, south arm east edge
set ring_inputs [get_ports {ring_in_valid ring_in_cmd[*] ring_in_addr[*] ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_cmd[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan, north edge
# chains 0 to 15 shift on the core clock of the mode, chain 16 on clk_ring
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
# The flow leaves scan_en free so that the shift paths get hold repair, but it would then time the
# scan enable tree against the 1 ns core clock. Shift runs on the 10 ns scan clock, where sign-off
# times it in mode shift, and scan_en is held low in the other modes.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$ring_reference -max [expr {0.5 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_reference -max [expr {0.5 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
# core_rst_n asserts the reset synchronizer and the clock mux enables asynchronously and is
# released through trm_reset_sync, so its recovery path is bounded to one fast period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock of its own, so removal is not checked against the board
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous to clk_ring and released through the ring node's reset synchronizer,
# so it gets the same bound
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock of its own, so removal is not checked against the board
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core crossings
set ring_registers [all_registers -clock clk_ring]
set core_registers [all_registers -clock $core_clock]
# configuration crosses from the ring by a four-phase handshake through trm_sync with the data
# held stable, so the crossing is bounded to one fast period
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
# the two clocks are asynchronous, so a hold check across the handshake has no meaning
set_false_path -hold -from $ring_registers -to $core_registers
# status crosses to the ring by the same handshake, with the same bound
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
# the two clocks are asynchronous, so a hold check across the handshake has no meaning
set_false_path -hold -from $core_registers -to $ring_registers

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
