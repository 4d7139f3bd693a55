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

proc claimed {claims left right y} {
  foreach claim $claims {
    lassign $claim x0 x1 y0
    if {$y0 == $y && $left < $x1 && $right > $x0} { return 1 }
  }
  return 0
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every trunk net gets the trunk rule and the clock type, which also covers nets that timing repair added after the
# tree was built. The detailed router still takes Metal2 and Metal3 between two cells of a trunk net that stand a
# few gcells apart, because that is cheaper than two via stacks and a double-width run, and no per-net layer range
# reaches it. Such cells are therefore set side by side, in the row of the driver or of the first cell, where the
# link stays within pin access; cells further apart than the reach keep the trunk layers of their guides.
proc clock_trunk_layers {{reach_um 45}} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule clock_trunk]
  if {$ndr eq "NULL"} { error "clock_trunk_layers: no clock_trunk rule in the block" }
  set reach [ord::microns_to_dbu $reach_um]
  set access [ord::microns_to_dbu 3.78]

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

  # close cells side by side
  set moved {}
  set next_x {}
  set claims {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend claims [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  foreach net $trunks {
    set driver [$net getFirstOutput]
    set cells {}
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} { lappend cells [$driver getInst] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master findMTerm GCLK] eq "NULL" && [$master isSequential])} continue
      lappend cells [$iterm getInst]
    }
    set placed {}
    foreach inst $cells {
      lassign [cell_centre $inst] x y
      set anchor {}
      foreach other $placed {
        lassign [cell_centre $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $reach} {
          set anchor $other
          break
        }
      }
      if {$anchor eq "" || [$inst isFixed]} {
        lappend placed $inst
        continue
      }
      set near [expr {abs($y - $oy) <= $access && abs($x - $ox) <= [[$anchor getBBox] getDX] + $access}]
      if {$near} continue
      lassign [$anchor getLocation] ax ay
      if {![dict exists $next_x $anchor]} { dict set next_x $anchor [expr {$ax + [[$anchor getBBox] getDX]}] }
      set left [dict get $next_x $anchor]
      set right [expr {$left + [[$inst getBBox] getDX]}]
      if {[claimed $claims $left $right $ay]} {
        lappend placed $inst
        continue
      }
      $inst setOrient [$anchor getOrient]
      $inst setLocation $left $ay
      $inst setPlacementStatus FIRM
      dict set next_x $anchor $right
      lappend claims [list $left $right $ay]
      lappend moved $inst
    }
  }
  puts "clock layers: [llength $trunks] trunk nets, $ruled given the trunk rule, [llength $moved] cells set beside a cell of their net"

  # The moved cells hold their sites while the cells around them make room, and are free again afterwards.
  join_fences
  detailed_placement
  foreach inst $moved { $inst setPlacementStatus PLACED }
  return [llength $moved]
}
