source flow/back_end.tcl
load_corners $::env(ROUTED_DATABASE)
set ::clock_tree_built 1
read_constraints func 1 1
source flow/eco_repair.tcl
set block [ord::get_db_block]
set trial $::env(FLOW_DIR)
set stem [file rootname $::env(ROUTED_DATABASE)]
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
set limit 0.6

# put_in_miss is in flow/eco_repair.tcl; with ROUND_TRIAL_MISS=0 the database's own misses serve.
if {![info exists ::env(ROUND_TRIAL_MISS)] || $::env(ROUND_TRIAL_MISS)} {
  set chosen [put_in_miss $block $limit]

  # the downsized buffer's nets routed again, as the release's routing would have them
  remove_fillers
  global_route -start_incremental
  foreach iterm [$chosen getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  route_again
}

# the routing stage's own rounds on the changed database
lassign [repair_rounds $block $trial/5_2_eco] rounds rerouted
report_stage round_trial [list rounds $rounds nets_rerouted $rerouted misses [misses]]
write_stage $trial/5_route.odb
