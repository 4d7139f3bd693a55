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

# A real miss, put in by hand: the data buffer with the most loads whose output, driven by the smallest buffer,
# breaks the data transition limit at slow. With ROUND_TRIAL_MISS=0 the database's own misses serve.
proc put_in_miss {block limit} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    lappend candidates [list [llength [[$output getNet] getITerms]] $inst]
  }
  set small [[ord::get_db] findMaster sg13g2_buf_1]
  foreach candidate [lrange [lsort -integer -decreasing -index 0 $candidates] 0 19] {
    set inst [lindex $candidate 1]
    set master [$inst getMaster]
    $inst swapMaster $small
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst > $limit} {
      puts "round_trial: [$inst getName] from [$master getName] to sg13g2_buf_1, [lindex $candidate 0] pins on its output, slew [format %.3f $worst] ns at slow"
      return $inst
    }
    $inst swapMaster $master
  }
  error "round_trial: no buffer of the 20 with most loads breaks $limit ns as sg13g2_buf_1"
}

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
