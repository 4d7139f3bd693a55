# repairs on the extracted routing, in the detailed-routing session

# Detailed routing of a routed database read from file turned about 70 wires of the trunk rule into single-point
# segments (run 6), while routing again in the session that made them left none. So the repairs run here, and only
# the extraction runs in a session of its own, because extract_parasitics drops the router's patches.
proc extract_corners {stem} {
  write_stage $stem.odb
  set ::env(EXTRACT_DATABASE) $stem.odb
  set ::env(EXTRACT_SPEF) $stem.spef
  exec openroad -no_init -no_splash -threads $::env(BACK_END_THREADS) -exit flow/extract.tcl >& $stem.extract.log
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
}

proc misses {} {
  set count [fanout_violations]
  foreach check {max_slew max_capacitance} {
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

# Trunk nets by their rule: wire length on the rule's widened layers, and paths that hold a single point and no via,
# which is the open that rerouting from file left.
proc trunk_wires {block} {
  set ndr [$block findNonDefaultRule clock_trunk]
  set result {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set result [$net getName] [list 0 0 unrouted]
      continue
    }
    set length 0
    set single 0
    set points -1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set code [$decoder next]] != 12} {
      switch $code {
        0 - 1 - 2 {
          if {$points == 1} { incr single }
          set points 0
          set layer [$decoder getLayer]
          set last {}
        }
        6 - 7 {
          set points 2
          set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
          set last {}
        }
        4 - 5 {
          incr points
          set point [lrange [expr {$code == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          set layer_rule [$ndr getLayerRule $layer]
          if {[llength $last] && $layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
            incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          }
          set last $point
        }
      }
    }
    if {$points == 1} { incr single }
    dict set result [$net getName] [list $length $single routed]
  }
  return $result
}

proc check_trunk_wires {block before} {
  set after [trunk_wires $block]
  set broken {}
  dict for {name figures} $before {
    if {![dict exists $after $name]} {
      lappend broken "$name lost its rule"
      continue
    }
    lassign $figures length single
    lassign [dict get $after $name] new_length new_single state
    if {$state ne "routed"} {
      lappend broken "$name is unrouted"
    } elseif {$new_single > $single} {
      lappend broken "$name has [expr {$new_single - $single}] new single-point paths"
    } elseif {$new_length < 0.5 * $length} {
      lappend broken "$name kept [format %.0f [expr {100.0 * $new_length / max($length, 1)}]]% of its trunk-layer wire"
    }
  }
  if {[llength $broken]} {
    error "eco: [llength $broken] trunk nets damaged: [join [lrange $broken 0 9] {; }]"
  }
  puts "eco: [dict size $after] trunk nets keep their rule, layers and paths"
}

proc route_again {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
  set rounds 0
  while {$rounds < $::env(ANTENNA_ROUTE_ROUNDS) && [check_antennas]} {
    incr rounds
    remove_fillers
    repair_antennas_fenced $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drt_violations.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
      -verbose 1
  }
  return $rounds
}

# Drivers of the nets with a slew or load miss on the extracted corners, each made one size stronger in turn until
# the miss is gone, or given a buffer where no stronger cell of its function exists. Returns the number of drivers
# changed.
set ::eco_buffers 0
proc upsize_drivers {} {
  set resized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          dict set drivers [$inst getName] $inst
        }
      }
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {name inst} $drivers {
      set done 0
      if {[regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} {
        foreach stronger {2 4 8 16} {
          if {$stronger <= $size} continue
          set master [[ord::get_db] findMaster $stem$stronger]
          if {$master ne "NULL"} {
            $inst swapMaster $master
            set done 1
            break
          }
        }
      }
      # A gate with no stronger size (run 27: sg13g2_o21ai_1 into an SRAM address pin) gets a buffer beside it
      # that takes over its loads. insert_buffer stops on a signal in the routing session (SIGFPE in the placer's
      # legal position), so the buffer is made in the database and legalized with the round's other cells.
      if {!$done && ![[$inst getMaster] isBlock]} {
        set output {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output ne ""} {
          set block [ord::get_db_block]
          set net [$output getNet]
          set name eco_slew_[incr ::eco_buffers]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] $name]
          set driven [odb::dbNet_create $block ${name}_net]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $driven
          }
          lassign [$inst getLocation] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $driven
          set done 1
        }
      }
      incr changed $done
    }
    puts "eco: pass $pass, [dict size $drivers] drivers of slew or load misses, $changed made stronger or buffered"
    incr resized $changed
    if {!$changed} break
  }
  return $resized
}

# One round: repair on the extracted corners, place only what changed, route again the nets whose pins changed.
# Cells that the repair leaves alone are locked while legalizing, so a resized cell finds room in the gaps that the
# removed fill leaves rather than pushing neighbours along the row.
proc eco_round {block} {
  set pins [net_pins $block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set trunks [trunk_wires $block]

  # The repairs read the extracted corners that found the misses. repair_design fell back to wire load models
  # without them (EST-0027) and mended 23 slews and 26 long wires that the extraction did not show (run 22), and
  # with them it stopped on the global route of an untouched net (RSZ-0074, round trial on run 24's database). A
  # slew or load miss is therefore mended by a stronger driver of the same function.
  remove_fillers
  global_route -start_incremental
  est::set_parasitics_src detailed_routing
  upsize_drivers
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns 100 -max_passes $::env(REPAIR_MAX_PASSES)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

  set locked {}
  set changed 0
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
      if {![dict exists $masters $name]} { lappend added $inst }
    }
  }

  # Only new cells join a fence: an old cell that stands above a fence in its slice (link logic beside a phase table)
  # would otherwise be pulled down into the fence's rows. The reach widens step by step, the unchanged cells locked
  # throughout, and a round that cannot legalize so stops the stage.
  if {[llength $added]} { join_fences $added }
  set legal 0
  foreach reach $::env(ECO_DISPLACEMENT_UM) {
    if {![catch {detailed_placement -max_displacement $reach} message]} {
      set legal 1
      break
    }
    puts "eco: legalizing within $reach um with [llength $locked] cells locked failed: $message"
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$legal} { error "eco: $changed new or resized cells found no legal place with the other cells locked" }
  puts "eco: $changed new or resized cells placed, [llength $locked] locked"

  set touched 0
  dict for {name list} [net_pins $block] {
    if {[dict exists $pins $name] && [dict get $pins $name] eq $list} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental -allow_congestion

  # Incremental global routing may drop the rule of a trunk net where it meets congestion (GRT-0273); the rule is
  # put back before detailed routing, which then draws the trunk at its width.
  set ndr [$block findNonDefaultRule clock_trunk]
  set restored 0
  foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $ndr
      incr restored
    }
  }
  puts "eco: $touched nets to route again, trunk rule put back on $restored nets"
  set rounds [route_again]
  check_trunk_wires $block $trunks
  puts "eco: $rounds antenna rounds, [check_antennas] nets left"
  return $touched
}

# A real miss, put in by hand: the data buffer with the most loads whose output, driven by the smallest buffer,
# breaks the data transition limit at slow.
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

# A planted miss inside the routing session, for a trial of the rounds (make round-plant sets ROUND_PLANT; a build
# never does): the corners extracted, a buffer made too weak for its loads, its nets routed again. The rounds that
# follow must mend it or stop the stage with their reason.
proc plant_miss {block stem limit} {
  extract_corners $stem
  set chosen [put_in_miss $block $limit]
  remove_fillers
  global_route -start_incremental
  foreach iterm [$chosen getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  route_again
  puts "round_plant: [$chosen getName] is [[$chosen getMaster] getName] before the rounds"
  return $chosen
}

# Rounds until the extracted corners show no miss or the rounds run out. A round that cannot legalize with the other
# cells locked, or that damages a trunk net, stops the stage with its reason (run 14: rerouting 344 nets gave five
# trunk nets single-point paths).
proc repair_rounds {block stem} {
  set round 0
  set rerouted 0
  while 1 {
    extract_corners ${stem}_$round
    set count [misses]
    report_stage [file tail ${stem}_$round] [list misses $count]
    if {!$count || $round >= $::env(REPAIR_ROUNDS)} break
    incr round
    puts "eco: round $round on $count misses"
    incr rerouted [eco_round $block]
  }
  return [list $round $rerouted]
}
