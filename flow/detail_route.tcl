source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func 1 1
set block [ord::get_db_block]

# Plain fill goes in before routing, where it stays clean; decap cells break Metal1 spacing on this kit.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1
set violations [detailed_route_num_drvs]

# Long detailed routes can break the antenna ratio where the global routes did not: diodes, then the router again.
set antenna_rounds 0
while {$antenna_rounds < $::env(ANTENNA_ROUTE_ROUNDS) && [check_antennas]} {
  incr antenna_rounds
  remove_fillers
  repair_antennas_fenced $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORT_DIR)/drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "route: $antenna_rounds antenna rounds after detailed routing, [check_antennas] nets left"

# repairs on the extracted corners until nothing is left or the rounds run out
source flow/eco_repair.tcl
if {[info exists ::env(ROUND_PLANT)] && $::env(ROUND_PLANT)} {
  set planted [plant_miss $block $::env(FLOW_DIR)/5_2_plant 0.6]
}
lassign [repair_rounds $block $::env(FLOW_DIR)/5_2_eco] eco_round rerouted
if {$eco_round} { set violations [detailed_route_num_drvs] }
set antenna_nets [check_antennas]

report_stage 5_route [list router_violations $violations antenna_rounds $antenna_rounds antenna_nets $antenna_nets \
  eco_rounds $eco_round eco_nets_rerouted $rerouted]
write_stage $::env(FLOW_DIR)/5_route.odb
