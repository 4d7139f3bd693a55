source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_constraints func 1 1
source flow/eco_repair.tcl

# The repairs ran in the routing session; this stage reads the routed database's corners once more and passes it on.
set stem $::env(FLOW_DIR)/5_route
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
set count [misses]
puts "eco: $count misses on the extracted corners"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORT_DIR)/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/eco_electrical.txt
report_stage 5_3_eco [list misses $count]
file copy -force $::env(FLOW_DIR)/5_route.odb $::env(FLOW_DIR)/5_3_eco.odb
file mtime $::env(FLOW_DIR)/5_3_eco.odb [clock seconds]
