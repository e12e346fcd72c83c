source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Arrays written by index in a loop become memories with many write ports, which memory_share
# merges into one wide word named after element 0. Mapped to registers first, each element
# keeps its own name, so the layout's flip-flops match the RTL's registers.
yosys proc
memory_map
opt_clean
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)

# instances whose flip-flops stay out of the scan swap
set noscan [open $::env(RESULTS_DIR)/1_2_yosys.noscan w]
foreach scope [lsort [tee -q -s result.string select -list t:\$scopeinfo]] {
  set cell [join [lrange [split $scope /] 1 end] /]
  set module [rtlil::get_attr -string $::env(DESIGN_NAME) $cell module]
  if {[regexp {^(trm_clock_mux|trm_reset_sync|trm_sync)(\$|$)} $module]} {
    puts $noscan $cell
  }
}
close $noscan

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# clock gates from register enables
# SE is tied low here and moved to scan_en with the scan swap after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flip-flops take the names of their RTL registers (yosys rename, imported as renames)
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# synthesis maps without SLVT, which stays for the clock network and timing repair
set abc_dont_use {}
foreach cell $::env(ABC_DONT_USE) {
  lappend abc_dont_use -dont_use $cell
}
abc {*}$abc_args {*}$abc_dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
