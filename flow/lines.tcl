proc long_wire_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match wire* [lindex [split [$inst getName] /] end]]}
}

# the one load of a signal net, diodes aside, or NULL
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} { return NULL }
  return [lindex $loads 0]
}

# Repeater lines: chains of single-load long-wire buffers (repair_design's wire*), from the first to the last.
proc repeater_lines {block min_buffers min_span_um} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![long_wire_buffer $inst]} continue
    set in [[$inst findITerm A] getNet]
    set driver [$in getFirstOutput]
    if {$driver ne "NULL" && [long_wire_buffer [$driver getInst]] && [only_load $in] ne "NULL"} continue
    set chain [list $inst]
    while 1 {
      set out [[[lindex $chain end] findITerm X] getNet]
      if {$out eq "NULL"} break
      set load [only_load $out]
      if {$load eq "NULL" || ![long_wire_buffer [$load getInst]] || [$load getInst] in $chain} break
      lappend chain [$load getInst]
    }
    lassign [[lindex $chain 0] getLocation] x0 y0
    lassign [[lindex $chain end] getLocation] x1 y1
    set span [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {[llength $chain] >= $min_buffers && $span >= $min_span_um} { lappend lines $chain }
  }
  return $lines
}

# repair_design strings a long net with its weakest buffer at that buffer's slew-limited spacing (run 31: 85 lines
# of 500 um or more, 806 sg13g2_buf_2 about 100 um apart; the 21-buffer line from cfg_regs to channel 2's SRAM
# enable took 4.7 ns). Every second buffer of such a line is removed and the others become the line buffer, which
# drives the doubled spacing well inside the slew limit (a trial on run 31's global route database at placement
# estimates: that path from -0.124 to +2.676 ns, cell area +0.07%, no slew or capacitance miss).
proc space_lines {min_buffers min_span_um buffer} {
  set block [ord::get_db_block]
  set lines [repeater_lines $block $min_buffers $min_span_um]
  set gone {}
  set kept 0
  foreach chain $lines {
    set index 0
    foreach inst $chain {
      if {$index % 2} {
        lappend gone [get_cells [$inst getName]]
      } else {
        replace_cell [get_cells [$inst getName]] $buffer
        incr kept
      }
      incr index
    }
  }
  # remove_buffers with no argument strips every buffer, the clock tree's too
  set before [llength [$block getInsts]]
  if {[llength $gone]} { remove_buffers {*}$gone }
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $gone]} { error "lines: [llength $gone] buffers to remove, $removed removed" }
  puts "lines: [llength $lines] repeater lines of $min_buffers buffers and $min_span_um um or more, $removed buffers\
    removed, $kept set to $buffer"
  return [llength $lines]
}
