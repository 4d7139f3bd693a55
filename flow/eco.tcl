source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_constraints func 1 1
set block [ord::get_db_block]

# parasitics extracted from the routing in a session of its own
read_spef -corner slow $::env(FLOW_DIR)/5_route.spef
read_spef -corner fast $::env(FLOW_DIR)/5_route.spef

proc misses {} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    incr count [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  if {[slack slow max] < 0} { incr count }
  if {[slack fast min] < 0} { incr count }
  return $count
}

# each net's pins and their places, to find the nets that a repair touched
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set before [misses]
report_stage 5_3_eco_before
puts "eco: $before misses on the extracted routing"
# Detailed routing on a routed database read from file leaves single-point segments, which are opens, on about 70
# trunk nets of the clock rule (74 in run 6, 71 in a one-net trial); routing in the session that made the wires does
# not. Until that is mended, the stage only reports and passes the routed database on.
if {!$before || !$::env(ECO_ROUTE)} {
  file copy -force $::env(FLOW_DIR)/5_route.odb $::env(FLOW_DIR)/5_3_eco.odb
  file mtime $::env(FLOW_DIR)/5_3_eco.odb [clock seconds]
  puts "eco: routed database passed on unchanged (ECO_ROUTE $::env(ECO_ROUTE))"
  exit
}
set pins [net_pins $block]

# Repairs on the extracted routing. Legalizing then shifts neighbours by a few sites rather than sending a resized
# cell away from a full row: locked neighbours moved resized cells up to 90 um in run 6.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -max_passes $::env(REPAIR_MAX_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
join_fences
detailed_placement

# new wires for every net whose pins changed or moved
set touched 0
dict for {name list} [net_pins $block] {
  if {[dict exists $pins $name] && [dict get $pins $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched routed nets touched"
global_route -end_incremental -allow_congestion
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 -output_drc $::env(REPORT_DIR)/eco_drt_violations.rpt
set violations [detailed_route_num_drvs]

# rerouted nets can break the antenna ratio again
set antenna_rounds 0
while {$antenna_rounds < $::env(ANTENNA_ROUTE_ROUNDS) && [check_antennas]} {
  incr antenna_rounds
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORT_DIR)/eco_drt_violations.rpt
  set violations [detailed_route_num_drvs]
}
set antenna_nets [check_antennas]
puts "eco: $antenna_rounds antenna rounds, $antenna_nets nets left"
estimate_parasitics -global_routing
report_stage 5_3_eco [list router_violations $violations nets_rerouted $touched antenna_rounds $antenna_rounds \
  antenna_nets $antenna_nets]
write_stage $::env(FLOW_DIR)/5_3_eco.odb
