source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/4_2_tree.odb
set ::clock_tree_built 1
read_constraints func 1 1
source flow/macro_loads.tcl
source flow/lines.tcl

# SRAM outputs with far loads get a buffer beside the pin
buffer_macro_outputs
estimate_parasitics -placement

# data nets within the slew, capacitance and fanout limits; the tree stays as built
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_UM)
set lines [space_lines $::env(LINE_MIN_BUFFERS) $::env(LINE_MIN_SPAN_UM) $::env(LINE_BUFFER)]
estimate_parasitics -placement
buffer_macro_inputs $::env(SLEW_MARGIN_PCT) $::env(MACRO_INPUT_BUFFER) macro_in_cts

# setup at the slow corner, then hold at the fast one without giving setup back
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_passes $::env(REPAIR_MAX_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)

join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORT_DIR)/repair_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $::env(REPORT_DIR)/repair_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/repair_electrical.txt

# hold without aging, which only relaxes the late derate on the capturing clock
source $::env(TIGHTEN_DIR)/derate_fresh.tcl
set fresh [slack fast min]
source $::env(TIGHTEN_DIR)/derate_aged.tcl
report_stage 4_cts [list hold_wns_fast_fresh_ns $fresh repeater_lines $lines]

write_stage $::env(FLOW_DIR)/4_cts.odb
