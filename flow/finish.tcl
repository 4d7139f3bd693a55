source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/5_3_eco.odb
set ::clock_tree_built 1
read_constraints func 1 1
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

global_connect
check_supplies
check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt
set antennas 0
if {[file exists $reports/final_antennas.txt]} {
  set report [open $reports/final_antennas.txt]
  set antennas [regexp -all -line {^Net: } [read $report]]
  close $report
}

# final database, DEF and netlist ahead of extraction, which drops the router's patches
write_stage $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $::env(FLOW_DIR)/6_final.v
write_sdc $::env(FLOW_DIR)/6_final.sdc

# timing on the fitted corners of the routing stage, which the sign-off's figures follow
set ::env(EXTRACT_DATABASE) $::env(FLOW_DIR)/6_final.odb
set ::env(EXTRACT_SPEF) $::env(FLOW_DIR)/6_final.spef
exec openroad -no_init -no_splash -threads $::env(BACK_END_THREADS) -exit flow/extract.tcl >& $reports/6_final_extract.log
read_spef -corner slow $::env(FLOW_DIR)/6_final_slow.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final_fast.spef

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_stage 6_final [list antenna_nets $antennas]
puts "6_final: trunk nets are measured by the clock trunk check (scripts/check_clock_trunks.py), which the clock trunk ECO runs on this database first"
