# Trunk nets as the clock trunk check sees them: clock nets from the clock ports that drive a buffer, an inverter or
# a clock gate. Registers and SRAMs are sinks and end the walk.
proc trunk_nets {block} {
  set trunks {}
  set seen {}
  set queue {}
  foreach port {core_clk link_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set onward 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm GCLK] eq "NULL" && [$master isSequential]} continue
      set onward 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$onward} { lappend trunks $net }
  }
  return $trunks
}

# Free row space for the trunk cells that are set side by side: {row y -> {x0 x1 ...}} of the rows, and the
# intervals that fixed cells, trunk cells already set and placement blockages hold.
proc trunk_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc row_orient {rows x0 x1 y} {
  if {![dict exists $rows $y]} { return "" }
  foreach row [dict get $rows $y] {
    lassign $row rx0 rx1 orient
    if {$x0 >= $rx0 && $x1 <= $rx1} { return $orient }
  }
  return ""
}

proc held {claims x0 x1 y} {
  if {![dict exists $claims $y]} { return 0 }
  foreach claim [dict get $claims $y] {
    lassign $claim c0 c1
    if {$x0 < $c1 && $x1 > $c0} { return 1 }
  }
  return 0
}

proc hold_space {claims_name x0 x1 y0 y1 row_height} {
  upvar 1 $claims_name claims
  for {set y $y0} {$y < $y1} {incr y $row_height} { dict lappend claims $y [list $x0 $x1] }
}

proc box_held {claims box row_height} {
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[held $claims [$box xMin] [$box xMax] $y]} { return 1 }
  }
  return 0
}

proc hold_box {claims_name box row_height} {
  upvar 1 $claims_name claims
  hold_space claims [$box xMin] [$box xMax] [$box yMin] [$box yMax] $row_height
}

# candidate places within reach sites of a cell's own, in its row and the two rows on either side
proc slots_around {inst sites width row_height} {
  lassign [$inst getLocation] x y
  set site [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
  set candidates {}
  foreach dy {0 1 -1 2 -2} {
    for {set dx [expr {-$sites}]} {$dx <= $sites} {incr dx} {
      lappend candidates [expr {$x + $dx * $site}] [expr {$y + $dy * $row_height}] {}
    }
  }
  return $candidates
}

# The pin of a cell on a net, as a box.
proc net_pin_box {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} { return [$iterm getBBox] }
  }
  return ""
}

# The link between two cells' pins on a net stays within pin access when the box spanning both pins lies within one
# row height of one of the two cells.
proc link_within_access {a b net} {
  set p [net_pin_box $a $net]
  set q [net_pin_box $b $net]
  if {$p eq "" || $q eq ""} { return 1 }
  set access [ord::microns_to_dbu 3.78]
  set x0 [expr {min([$p xMin], [$q xMin])}]
  set x1 [expr {max([$p xMax], [$q xMax])}]
  set y0 [expr {min([$p yMin], [$q yMin])}]
  set y1 [expr {max([$p yMax], [$q yMax])}]
  foreach inst [list $a $b] {
    set box [$inst getBBox]
    if {$x0 >= [$box xMin] - $access && $x1 <= [$box xMax] + $access && $y0 >= [$box yMin] - $access
        && $y1 <= [$box yMax] + $access} { return 1 }
  }
  return 0
}

proc mirrored {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# The free candidate nearest to where a cell stands, in a row, outside the space held, in the cell's own fence (or
# outside every fence), and, for a candidate beside a cell of its net, with the link between their pins within pin
# access in the row's orientation or its mirror (a load set west of its driver links its input, on its west side,
# to the driver's output, on its east side, across both cells: run 18, 59 of 80 misses): {x y orient}, or {}.
# Candidates are {x y cell} (cell empty for none).
proc free_slot {claims rows fences row_height inst candidates {net ""}} {
  set width [[$inst getBBox] getDX]
  lassign [$inst getLocation] x y
  set orient0 [$inst getOrient]
  set fence [$inst getGroup]
  set ranked {}
  foreach {sx sy other} $candidates {
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $sx $sy $other]
  }
  foreach item [lsort -integer -index 0 $ranked] {
    lassign $item cost sx sy other
    set orient [row_orient $rows $sx [expr {$sx + $width}] $sy]
    if {$orient eq ""} continue
    if {[held $claims $sx [expr {$sx + $width}] $sy]} continue
    if {[fence_at $fences $sx $sy] ne $fence || [fence_at $fences [expr {$sx + $width - 1}] $sy] ne $fence} continue
    if {$other eq "" || $net eq ""} {
      $inst setLocation $x $y
      return [list $sx $sy $orient]
    }
    set choices [list $orient]
    if {[[$inst getMaster] getSymmetryY]} { lappend choices [mirrored $orient] }
    foreach choice $choices {
      $inst setOrient $choice
      $inst setLocation $sx $sy
      if {[link_within_access $inst $other $net]} {
        $inst setOrient $orient0
        $inst setLocation $x $y
        return [list $sx $sy $choice]
      }
    }
  }
  $inst setOrient $orient0
  $inst setLocation $x $y
  return {}
}

proc place_at {inst slot} {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}

# the channel fence whose box holds a point, or NULL
proc fence_at {fences x y} {
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $group }
  }
  return NULL
}

# Two cells touch when they abut in one row, or stand in neighbouring rows with overlapping extents: the link between
# their pins then stays within one row height of one of them.
proc touching {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  if {[$p yMin] == [$q yMin]} { return [expr {[$p xMax] == [$q xMin] || [$q xMax] == [$p xMin]}] }
  if {[$p yMax] == [$q yMin] || [$q yMax] == [$p yMin]} {
    return [expr {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]}]
  }
  return 0
}

# The cells of a trunk net that the clock trunk check follows: its driver and its onward loads.
proc trunk_cells {net} {
  set cells {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} { lappend cells [$driver getInst] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master findMTerm GCLK] eq "NULL" && [$master isSequential])} continue
    lappend cells [$iterm getInst]
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of a trunk net's cells that stand within reach of one another (single linkage).
proc close_groups {cells reach} {
  set groups {}
  foreach inst $cells {
    lassign [cell_centre $inst] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set close 0
      foreach other $group {
        lassign [cell_centre $other] ox oy
        if {abs($x - $ox) + abs($y - $oy) < $reach} {
          set close 1
          break
        }
      }
      if {$close} { lappend joined {*}$group } else { lappend rest $group }
    }
    set groups [linsert $rest end [linsert $joined end $inst]]
  }
  return $groups
}

# Every trunk net gets the trunk rule and the clock type, which also covers nets that timing repair added after the
# tree was built. The detailed router takes Metal2 and Metal3 between two cells of a trunk net whose pins stand in
# the same or neighbouring gcells, since its guides there reach down to the pins, and that is cheaper than two via
# stacks and a double-width run; no per-net layer range reaches it. The cells of each trunk net that stand within
# reach of one another are therefore set touching: abutting in a row, or in a neighbouring row over one of their
# net's cells, where the link stays within pin access. Nets are taken from the clock ports down, so that a buffer
# is set among its siblings first and then gathers its own loads around it; a cell stays where it is set (FIRM),
# so that later legalizing does not part a group again (run 15: the loads of one net set beside a buffer that
# already had its own load there ended up with that load between them, 46 of the 143 lower-layer pieces).
proc clock_trunk_layers {{reach_um 45}} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule clock_trunk]
  if {$ndr eq "NULL"} { error "clock_trunk_layers: no clock_trunk rule in the block" }
  set reach [ord::microns_to_dbu $reach_um]

  # rule and type
  set trunks [trunk_nets $block]
  set ruled 0
  foreach net $trunks {
    $net setSigType CLOCK
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
      $net setNonDefaultRule $ndr
      incr ruled
    }
  }

  # free space: rows, less fixed cells, macros and placement blockages
  set rows [trunk_rows $block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set claims {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    hold_space claims [$box xMin] [$box xMax] $y0 [$box yMax] $row_height
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y0 [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    hold_space claims [$box xMin] [$box xMax] $y0 [$box yMax] $row_height
  }
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set moved {}
  set set_firm {}
  set left_apart 0
  foreach net $trunks {
    foreach group [close_groups [trunk_cells $net] $reach] {
      if {[llength $group] < 2} continue
      # a cell that is held already (the driver first), else the driver, else the first cell is the anchor
      set driver [$net getFirstOutput]
      set driver [expr {$driver ne "NULL" && [$driver getInst] in $group ? [$driver getInst] : ""}]
      set anchor [expr {$driver ne "" ? $driver : [lindex $group 0]}]
      if {![$anchor isFixed]} {
        foreach inst $group {
          if {[$inst isFixed]} {
            set anchor $inst
            break
          }
        }
      }
      # A cell keeps its place only where no cell that is held already stands (a cell of an earlier group may have
      # been set there); otherwise it takes the nearest free slot.
      if {![$anchor isFixed] && [box_held $claims [$anchor getBBox] $row_height]} {
        set slot [free_slot $claims $rows $fences $row_height $anchor [slots_around $anchor 40 [[$anchor getBBox] getDX] $row_height]]
        if {![llength $slot]} {
          incr left_apart [llength $group]
          continue
        }
        place_at $anchor $slot
        lappend moved $anchor
      }
      set placed [list $anchor]
      hold_box claims [$anchor getBBox] $row_height
      set others {}
      lassign [cell_centre $anchor] ax ay
      foreach inst $group {
        if {$inst eq $anchor} continue
        lassign [cell_centre $inst] x y
        lappend others [list [expr {abs($x - $ax) + abs($y - $ay)}] $inst]
      }
      foreach item [lsort -integer -index 0 $others] {
        set inst [lindex $item 1]
        if {[$inst isFixed]} {
          set near 0
          foreach other $placed {
            if {[touching $inst $other]} { set near 1 }
          }
          if {!$near} { incr left_apart }
          lappend placed $inst
          continue
        }
        set free [expr {![box_held $claims [$inst getBBox] $row_height]}]
        set near 0
        foreach other $placed {
          if {![touching $inst $other]} continue
          if {[link_within_access $inst $other $net]} { set near 1 }
          if {!$near && [[$inst getMaster] getSymmetryY]} {
            # mirrored in place (the orientation turns about the cell's origin, so its place is set again)
            set orient [$inst getOrient]
            lassign [$inst getLocation] x y
            $inst setOrient [mirrored $orient]
            $inst setLocation $x $y
            if {[link_within_access $inst $other $net]} {
              set near 1
              lappend moved $inst
            } else {
              $inst setOrient $orient
              $inst setLocation $x $y
            }
          }
          if {$near} break
        }
        if {$near && $free} {
          lappend placed $inst
          hold_box claims [$inst getBBox] $row_height
          continue
        }
        # slots beside and over the cells already set, nearest to where the cell stands
        set width [[$inst getBBox] getDX]
        set candidates {}
        foreach other $placed {
          set box [$other getBBox]
          lappend candidates [$box xMax] [$box yMin] $other [expr {[$box xMin] - $width}] [$box yMin] $other \
            [$box xMin] [expr {[$box yMin] + $row_height}] $other [$box xMin] [expr {[$box yMin] - $row_height}] $other
        }
        set slot [free_slot $claims $rows $fences $row_height $inst $candidates $net]
        if {[llength $slot]} {
          place_at $inst $slot
          lappend moved $inst
        } elseif {$free} {
          incr left_apart
        } else {
          # no room beside its group, and its own place is taken: legalizing finds it one
          incr left_apart
          continue
        }
        lappend placed $inst
        hold_box claims [$inst getBBox] $row_height
      }
      # the group holds its places from here on
      foreach inst $placed {
        if {[$inst isFixed]} continue
        $inst setPlacementStatus FIRM
        lappend set_firm $inst
      }
    }
  }
  puts "clock layers: [llength $trunks] trunk nets, $ruled given the trunk rule, [llength $moved] cells set touching a cell\
    of their net, [llength $set_firm] held in place, $left_apart left apart (no free slot, or held already)"

  # the cells around the set ones make room
  join_fences
  detailed_placement

  # pairs of cells of one trunk net within reach that do not touch
  set apart 0
  foreach net $trunks {
    foreach group [close_groups [trunk_cells $net] $reach] {
      if {[llength $group] < 2} continue
      foreach inst $group {
        set near 0
        foreach other $group {
          if {$other ne $inst && [touching $inst $other] && [link_within_access $inst $other $net]} { set near 1 }
        }
        if {!$near} { incr apart }
      }
    }
  }
  puts "clock layers: $apart trunk cells stand within $reach_um um of a cell of their net without touching one within pin\
    access"
  return $apart
}

# Antenna diodes on trunk nets, each set touching the load that it guards (abutting in the row, or in a neighbouring
# row over it), or failing that at the nearest place whose link to the load stays within pin access, and held there
# (FIRM). A diode that legalizing puts a few sites away is joined to its load on Metal2 outside pin access, a piece
# that the clock trunk ECO must route again (run 31: 32 such links); once the ECO reroutes the rib without that
# link, the load's gate sees the whole Metal4 run without its diode (run 30: four ribs over the antenna ratio).
# Pairs are {diode load net}; returns the number of diodes left to legalizing.
proc set_diodes_touching {pairs} {
  set block [ord::get_db_block]
  set rows [trunk_rows $block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set claims {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    hold_space claims [$box xMin] [$box xMax] $y0 [$box yMax] $row_height
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y0 [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    hold_space claims [$box xMin] [$box xMax] $y0 [$box yMax] $row_height
  }
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set apart 0
  foreach pair $pairs {
    lassign $pair diode load net
    if {[$load getGroup] ne "NULL" && [$diode getGroup] eq "NULL"} { [$load getGroup] addInst $diode }
    set width [[$diode getBBox] getDX]
    set box [$load getBBox]
    set candidates {}
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}]] {
      lappend candidates $x [$box yMin] $load
    }
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $width} {
      lappend candidates $x [expr {[$box yMin] + $row_height}] $load $x [expr {[$box yMin] - $row_height}] $load
    }
    # candidates rank by their distance from the guarded pin: beside a wide load such as a rib buffer, a diode on
    # the far side from the pin is linked by the router to the next load on the row instead (run 33: 5 pieces)
    set pin [net_pin_box $load $net]
    $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}] [$box yMin]
    set slot [free_slot $claims $rows $fences $row_height $diode $candidates $net]
    if {![llength $slot]} {
      # no room touching the load: the nearest place in its row or the next ones whose link stays within pin access
      set candidates {}
      foreach {x y other} [slots_around $load 8 $width $row_height] { lappend candidates $x $y $load }
      set slot [free_slot $claims $rows $fences $row_height $diode $candidates $net]
    }
    if {![llength $slot]} {
      incr apart
      continue
    }
    place_at $diode $slot
    $diode setPlacementStatus FIRM
    hold_box claims [$diode getBBox] $row_height
  }
  puts "clock layers: [expr {[llength $pairs] - $apart}] of [llength $pairs] trunk diodes set beside their loads within pin\
    access, $apart left to legalizing"
  return $apart
}
