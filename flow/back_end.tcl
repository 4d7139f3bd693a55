source flow/common.tcl
set_thread_count $::env(BACK_END_THREADS)

proc load_corners {database} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }
  read_db $database
  load_layer_rc [list slow 1.0 fast [expr {0.88 / 1.12}]]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(PLACE_DONT_USE)
}

proc slack {corner side} {
  format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Fanout as the sign-off counts it: an antenna diode is a capacitance on its net, and not a load. The timer counts
# it, and one net with a diode among its loads started a repair round in the routing stage of every build from run 14
# to run 22.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set listed [regexp -all {VIOLATED} $text]
  set read 0
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s.*\(VIOLATED\)} $line -> name limit fanout]} continue
    incr read
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "fanout: no pin or port $name" }
    set diodes 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "input"
          && [get_property [get_cells -of_objects $load] ref_name] eq $::env(ANTENNA_CELL)} {
        incr diodes
      }
    }
    if {$fanout - $diodes > $limit} { incr count }
  }
  if {$read != $listed} { error "fanout: $listed violations listed, $read read" }
  return $count
}

# Figures of a stage, one per line, into the reports folder and the log. Hold at the fast corner reads the aged
# derate that is loaded; fresh hold is the caller's, from a second reading of the SDC.
proc report_stage {stage {extra {}}} {
  set figures [list \
    setup_wns_slow_ns [slack slow max] \
    setup_tns_ns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_fast_ns [slack fast min] \
    hold_wns_slow_ns [slack slow min]]
  sta::redirect_string_begin
  report_design_area
  set area [sta::redirect_string_end]
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization
  lappend figures design_area_um2 $cell_area utilization_pct $utilization
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    lappend figures ${check}_violations [regexp -all {VIOLATED} $text]
  }
  lappend figures max_fanout_violations [fanout_violations]
  lappend figures {*}$extra
  set out [open $::env(REPORT_DIR)/$stage.txt w]
  foreach {name value} $figures {
    puts $out "$name $value"
    puts "$stage: $name $value"
  }
  close $out
}

# New cells below a fence's top, or in the cut rows of its table's halo above it, join that fence, so that
# legalizing keeps trunk, tree, repair and diode cells near where they were put. A fence fills its slice from the
# south edge up to its table's halo. Cells on the rows beside a table, above the fence, stay out: global placement
# puts link-side logic there (run 12: 765 cells of cfg_regs, loop_ctrl, sequencer and phase_bus), and a test on the
# slice's width alone pulled them down into the fences at the tree stage.
proc join_fences {{candidates {}}} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set core_bottom [[$block getCoreArea] yMin]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  set kept 0
  if {![llength $candidates]} { set candidates [$block getInsts] }
  foreach inst $candidates {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group x0 x1 y0 y1
      if {$x < $x0 || $x >= $x1} continue
      # a fence on the core's bottom row reaches down to the die edge, where the port buffers stand
      set inside [expr {$y < $y1 && ($y >= $y0 || $y0 <= $core_bottom)}]
      if {!$inside && $y >= $y1 && $y0 <= $core_bottom} {
        # above a channel fence: join only from a halo, where no row is
        set inside 1
        foreach row $rows {
          lassign $row rx0 ry0 rx1 ry1
          if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            set inside 0
            break
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        incr joined
      } else {
        incr kept
      }
      break
    }
  }
  puts "fences: $joined new cells joined the channel fences, $kept on rows above a fence stay out"
}

# Antenna repair puts its diodes beside the gates and legalizes them at once. A diode beside a gate inside a channel
# fence belongs to no group, so the exclusive fence keeps it out and legalizing fails or leaves it illegal (run 13:
# DPL-0036 on ANTENNA_10, and six diodes of earlier rounds inside fences). The fences are inclusive while the diodes
# go in, the new diodes join the fence they stand in, and the fences are exclusive again.
proc repair_antennas_fenced {args} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    $region setRegionType INCLUSIVE
    lappend regions $region
  }
  set failed [catch {repair_antennas {*}$args} message]
  foreach region $regions { $region setRegionType EXCLUSIVE }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
  }
  if {[llength $added]} { join_fences $added }
  if {$failed} { error "repair_antennas: $message" }
  puts "antennas: [llength $added] diodes added"
  return [llength $added]
}
