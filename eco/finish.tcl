# Clock trunk ECO, last step: the database of the second pass (eco/second_pass.py) as the ECO's final database,
# DEF and netlist, with the released constraints (the ECO changes no cell, so the netlist and constraints are the
# released ones; the netlist is compared). Environment: ECO_DIR, RELEASE_DIR, FILL_CELLS.
set eco $::env(ECO_DIR)
set release $::env(RELEASE_DIR)
read_db $eco/5_pass2.odb
set block [ord::get_db_block]

check_placement -verbose
check_antennas -report_file $eco/reports/antennas.txt
set antennas 0
if {[file exists $eco/reports/antennas.txt]} {
  set report [open $eco/reports/antennas.txt]
  set antennas [regexp -all -line {^Net: } [read $report]]
  close $report
}

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $eco/6_final.v
file copy -force $release/6_final.sdc $eco/6_final.sdc

# the netlist is the released one, line for line
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
if {[read_file $eco/6_final.v] ne [read_file $release/6_final.v]} {
  puts "eco_finish: FAIL the netlist differs from $release/6_final.v"
  exit 1
}
puts "eco_finish: wrote $eco/6_final.odb, .def, .v (the released netlist) and .sdc; antenna nets [expr {$antennas}]"
