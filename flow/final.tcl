# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A Verilog module has one name space for nets and instances. The scan enable tree of the clock
# tree stage names each buffer's output net after the buffer (se_buffer_N), which the netlist
# readers refuse. Every net that has an instance's name is renamed before the final database
# and its netlist are written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed that had an instance's name"
