# deliberate test bug: one flip-flop of scan chain 5 is bypassed in the routed database, so the
# chain is one shorter than the chain file says and scripts/scan_shift must fail
set database build/cormorant_trm/6_final.odb
set chain_file build/cormorant_trm/scan_chains.txt
set chain 5
set position 100

# flip-flops of the chain, from scan_in
set flops {}
set current -1
set file [open $chain_file]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set current $index
  } elseif {$current == $chain && [string trim $line] ne ""} {
    lappend flops [string trim $line]
  }
}
close $file
if {[llength $flops] < $position + 2} {
  error "chain $chain of $chain_file has [llength $flops] flip-flops"
}

read_db $database
set block [ord::get_db_block]
set bypassed [$block findInst [lindex $flops $position+1]]
set next [$block findInst [lindex $flops $position+2]]
if {$bypassed eq "NULL" || $next eq "NULL"} {
  error "flip-flops of chain $chain not found in $database"
}

# the next flip-flop's scan input takes the bypassed one's scan input net
set source [[$bypassed findITerm SI] getNet]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect $source
puts "chain $chain: [$next getName]/SI now on [$source getName], bypassing [$bypassed getName]"
write_db $database
