source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints func 1 1
set block [ord::get_db_block]
source flow/clock_layers.tcl
source flow/macro_loads.tcl

# cells of a trunk net that stand close together are set side by side, so that no link between them runs below the
# trunk layers
clock_trunk_layers

# The SRAMs' abstract has no antenna values, so every net across their edge gets a diode at the macro's pin and at
# each gate that the macro drives.
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set guarded [list $iterm]
    } else {
      set guarded {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend guarded $load }
      }
    }
    foreach pin $guarded {
      lassign [$pin getAvgXY] ok x y
      set cell [odb::dbInst_create $block $diode antenna_macro_$diodes]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
}
puts "route: $diodes diodes at SRAM nets"

# The clock root, spine and ribs run long on Metal5. Antenna repair mends such a net by a jumper one layer up, which
# on Metal5 is TopMetal1, off the trunk layers and on a layer that the clock trunk ECO holds as released (run 27: 16
# of the ECO's 78 trunk pieces were TopMetal1 on 10 clock ribs, and rerouting them by the ECO's rules left those 10
# ribs and one signal net breaking the antenna rule). Each load of these nets gets a diode before routing, so that
# antenna repair leaves them alone. Diodes only, for every net, left one diode that could not be legalized
# (DPL-0036) in the rebuild of run 27's global route stage.
set trunk_diodes 0
set pairs {}
foreach net [$block getNets] {
  if {![string match clock_rib_* [$net getName]] && ![string match clock_spine_* [$net getName]]
      && ![string match clock_root_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set cell [odb::dbInst_create $block $diode antenna_trunk_$trunk_diodes]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend pairs [list $cell [$iterm getInst] $net]
    incr trunk_diodes
  }
}
puts "route: $trunk_diodes diodes at the loads of the clock root, spine and ribs"
set diodes_apart [set_diodes_touching $pairs]
global_connect
join_fences
detailed_placement
check_placement -verbose
check_supplies

# Trunk nets route on the layers that their rule widens; the router keeps them there because they clock no register.
set ndr [$block findNonDefaultRule clock_trunk]
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  set rule [$ndr getLayerRule $layer]
  if {$rule ne "NULL" && [$rule getWidth] > [$layer getWidth]} { lappend trunk_layers [$layer getName] }
}
puts "route: trunk nets on [join $trunk_layers {, }]"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# Metal2 is kept light so that detailed routing reaches the pins quickly.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(SIGNAL_TOP_LAYER) $::env(ROUTE_ADJUST_UPPER)

# Global routing drops the rule of a trunk net where it cannot resolve congestion otherwise (GRT-0273); the rule is put
# back once routing and repair are done, so that detailed routing draws every trunk at its width.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend ruled [$net getName] }
}

set congestion $::env(REPORT_DIR)/grt_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $overflow congested cells"

# slew, load and timing on the global routes; cells that move get their routes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_UM)
buffer_macro_inputs $::env(SLEW_MARGIN_PCT) $::env(MACRO_INPUT_BUFFER) macro_in_grt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_passes $::env(REPAIR_MAX_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $overflow congested cells after repair"

# antennas by the global routes
repair_antennas_fenced $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
global_connect

# Trunk nets whose global routes climb above the trunk layers: antenna repair's jumpers lift a Metal5 piece to
# TopMetal1 (run 27: 16 clock ribs). Such a net gets a second diode at each load and its routes again, and the antenna
# repair that follows uses diodes only; a jumper on a trunk net would leave the trunk layers on a layer that the
# clock trunk ECO holds as released. The diodes-only repair is kept to this: for every net, it left one diode that
# could not be legalized (DPL-0036) in a rebuild of run 27's global route stage.
proc lifted_trunk_nets {block top_layer} {
  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set lifted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top} { lappend lifted $net; break }
    }
  }
  return $lifted
}
set lifted [lifted_trunk_nets $block [lindex $trunk_layers end]]
puts "route: [llength $lifted] trunk nets routed above [lindex $trunk_layers end] after antenna repair: [lmap net [lrange $lifted 0 9] {$net getName}]"

global_route -start_incremental
set lift_diodes 0
set pairs {}
foreach net $lifted {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} continue
    lassign [$iterm getAvgXY] ok x y
    set cell [odb::dbInst_create $block $diode antenna_lift_$lift_diodes]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend pairs [list $cell [$iterm getInst] $net]
    incr lift_diodes
  }
}
incr diodes_apart [set_diodes_touching $pairs]
global_connect
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose

# The SRAM inputs once more, on the routes of the legalized cells. Legalizing after the timing and hold repairs and
# antenna repair moves cells that the first pass judged where they stood, and their nets get new routes: in run 26 a
# weak driver of an SRAM address pin moved 16 um away from it, its net then read 0.592 ns here against the pin's
# limit of 0.595, and 0.626 ns once extracted. Only the SRAM inputs: a second repair_design here found no slew over
# a limit, but buffered 37 long wires after the setup repair (run 30: loop_ctrl's operand path +0.218 ns with it,
# +0.394 ns without in run 31).
estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
global_route -start_incremental
set late_buffers [buffer_macro_inputs $::env(SLEW_MARGIN_PCT) $::env(MACRO_INPUT_BUFFER) macro_in_grt2]
global_connect
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $slew_before slew misses before the second slew and load pass, $lift_diodes diodes on lifted trunk nets, $overflow congested cells after it"
repair_antennas_fenced $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
set lifted [llength [lifted_trunk_nets $block [lindex $trunk_layers end]]]
puts "route: $lifted trunk nets routed above [lindex $trunk_layers end] at the end"

# an antenna repair that mends a net by a jumper alone leaves no global routing for the estimate (EST-0005, in a
# trial from run 31's tree database); an incremental pass routes it again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose

# Setup and hold once more, now that every buffer of the stage is in: the first repair ran ahead of antenna repair,
# the diodes on lifted trunk nets and the second SRAM input pass, whose buffers and moves it never saw (run 31: an
# SRAM input buffer of 0.149 ns on the worst path, setup +0.044 ns once extracted).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_passes $::env(REPAIR_MAX_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
global_connect
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose

# SRAM inputs once more after the last legalizing, until none stands within the margin of its limit (at most three
# passes; each buffer moves its diode with it, so antenna repair is not needed again)
set final_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set added [buffer_macro_inputs $::env(SLEW_MARGIN_PCT) $::env(MACRO_INPUT_BUFFER) macro_in_final$pass]
  incr late_buffers $added
  incr final_buffers $added
  if {$added} {
    global_connect
    join_fences
    detailed_placement
  }
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose
  if {!$added} break
}
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
global_connect
check_placement -verbose
set restored 0
foreach name $ruled {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $ndr
    incr restored
  }
}
puts "route: trunk rule put back on $restored of [llength $ruled] nets"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORT_DIR)/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/grt_electrical.txt
report_stage 5_1_grt [list congested_cells $overflow macro_diodes $diodes trunk_diodes $trunk_diodes \
  trunk_diodes_apart $diodes_apart lift_diodes $lift_diodes trunk_nets_lifted $lifted late_macro_input_buffers $late_buffers macro_input_buffers_after_repair $final_buffers trunk_rules_restored $restored]

if {$overflow} {
  write_stage $::env(FLOW_DIR)/5_1_grt_congested.odb
  error "global route left $overflow congested cells; see $congestion"
}
write_stage $::env(FLOW_DIR)/5_1_grt.odb
