source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/4_1_trunk.odb
read_constraints func 1 1
source $::env(TIGHTEN_DIR)/clock_trunk.tcl
set block [ord::get_db_block]

# trunk buffers into their channel fences, then legal rows; the trunk stays put from here on
join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# local trees below every register tap and every clock gate
set tree_nets {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} { lappend tree_nets [$net getName] }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend tree_nets [[$gated getNet] getName] }
}
puts "cts: [llength $tree_nets] local trees"

# The trunk's own rule goes on afterwards, by load, so the tree builder applies none.
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -apply_ndr none -dont_use_dummy_load]
clock_tree_synthesis -clk_nets [join $tree_nets] {*}$tree_options

# The tree builder splits a clock gate of high fanout, and the copy's output gets no tree unless asked again.
set copies {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set name [[$gated getNet] getName]
  if {$name ni $tree_nets && [llength [[$gated getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} { lappend copies $name }
}
puts "cts: [llength $copies] split gates without a tree"
if {[llength $copies]} {
  clock_tree_synthesis -clk_nets [join $copies] {*}$tree_options
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# The tree builder gave one of its buffers 16 loads in run 12, twice the kit's fanout limit. Such loads are split by
# place into groups of at most the limit, each behind a buffer of its own, ahead of balancing.
proc split_clock_fanout {block limit master} {
  set added 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $limit} continue
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + $limit - 1) / $limit}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set name clock_fanout_$added
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_out]
      $out setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $out
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      incr added
    }
  }
  return $added
}
puts "cts: [split_clock_fanout $block $::env(CTS_CLUSTER_SIZE) [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]] buffers for clock fanout"

# A tree of sg13g2_buf_4 leaves a few buffers with a long or heavy net to their registers; those become
# sg13g2_buf_8, so that no clock pin nears the sign-off's 150 ps at typical once routed.
estimate_parasitics -placement
set strong [[ord::get_db] findMaster $::env(CTS_STRONG_BUFFER)]
set upsized 0
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {![string match clkbuf* $name] && ![string match clock_fanout_* $name]} continue
  if {[[$inst getMaster] getName] eq [$strong getName]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst > $::env(CTS_STRONG_SLEW_NS)} {
    $inst swapMaster $strong
    incr upsized
  }
}
puts "cts: $upsized clock buffers with a load pin over $::env(CTS_STRONG_SLEW_NS) ns at slow become [$strong getName]"

# The trunk reaches its taps and gates at different depths, and the local trees below them differ too, so every
# tree's latency to its registers is measured and the early trees get buffers at their root, one a round, until each
# lies within the step of its clock's latest. A gate's buffers go ahead of its clock pin, which gives its enable the
# same time as a register's data. SRAM taps stay early, for their read margin.
proc tree_registers {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
      if {[$inst findITerm Q] ne "NULL"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $sinks
}

proc clock_port_of {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_* $name] || [string match clock_split_* $name]} {
    set output [$inst findITerm X]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  if {[$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set registers [tree_registers $net]
  if {[llength $registers]} { lappend roots [list $inst $output [clock_port_of $net] $registers] }
}

proc tree_latency {registers} {
  set latest 0.0
  foreach name $registers {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

set balance_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set added 0
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set latencies {}
  set latest {}
  foreach root $roots {
    lassign $root inst output clock registers
    set latency [tree_latency $registers]
    lappend latencies $latency
    if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} { dict set latest $clock $latency }
  }
  set inserted 0
  foreach root $roots latency $latencies {
    lassign $root inst output clock registers
    set gap [expr {[dict get $latest $clock] - $latency}]
    if {$gap < $::env(CTS_BALANCE_STEP_NS)} continue
    set loads {}
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend loads [get_pins "[$inst getName]/CLK"]
    } else {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
      }
    }
    # A cell that drives one clock pin is there for its delay alone: a delay cell of 0.63 ns draws a quarter of the
    # power of a stack of sg13g2_buf_4 with that delay. One that drives several pins is a buffer.
    set cell $::env(CTS_BALANCE_BUFFER)
    if {[llength $loads] == 1} {
      set cell [lindex $::env(CTS_DELAY_CELLS) end-1]
      foreach {candidate delay} $::env(CTS_DELAY_CELLS) {
        if {$delay <= $gap} {
          set cell $candidate
          break
        }
      }
    }
    lassign [$inst getLocation] x y
    set name clock_balance_$added
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name \
      -net_name ${name}_out -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
    incr inserted
  }
  puts "cts: balance round $round, [llength $roots] trees, latest [dict values $latest] ns, $inserted buffers"
  if {!$inserted} break
}

# Trees of sg13g2_buf_4 reach the registers about 0.3 ns later than trees of sg13g2_buf_8 did, and the address,
# enable and write pins of the SRAMs lose that much setup to their early clock. A delay cell ahead of each SRAM
# clock pin gives it back from the read side, which had 1.5 ns or more to spare in run 22.
set delayed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    lassign [$iterm getAvgXY] ok x y
    set name clock_sram_delay_$delayed
    insert_buffer -buffer_cell $::env(CTS_SRAM_DELAY_CELL) -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -buffer_name $name -net_name ${name}_out -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr delayed
  }
}
set macros 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
if {$delayed != $macros} { error "cts: $delayed SRAM clock pins found on clock nets for $macros SRAMs" }
puts "cts: $delayed SRAM clock pins behind a $::env(CTS_SRAM_DELAY_CELL)"

# A clock net that drives buffers or gates is a trunk net and routes on the trunk layers, where the router counts
# only nets that clock no register. Registers on such a net go behind a buffer of their own.
proc clock_nets {block} {
  set found {}
  set queue [list [$block findNet core_clk] [$block findNet link_clk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    set registers {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
        lappend registers $iterm
        continue
      }
      lappend branches $iterm
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    dict set found $net [list $registers $branches]
  }
  return $found
}

set split 0
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
dict for {net loads} [clock_nets $block] {
  lassign $loads registers branches
  if {![llength $registers] || ![llength $branches]} continue
  set name clock_split_$split
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_out]
  $leaf setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok px py
    incr x $px
    incr y $py
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  incr split
}
set trunk 0
set leaves 0
dict for {net loads} [clock_nets $block] {
  $net setSigType CLOCK
  if {[llength [lindex $loads 1]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  } else {
    incr leaves
  }
}
puts "cts: $trunk trunk nets, $leaves leaf nets, $split nets split"

join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func 1 1

report_clock_skew -digits 3 > $::env(REPORT_DIR)/cts_skew.txt
report_clock_latency -digits 3 > $::env(REPORT_DIR)/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORT_DIR)/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $::env(REPORT_DIR)/cts_hold_paths.txt
report_stage 4_2_tree [list trunk_nets $trunk leaf_nets $leaves]

write_stage $::env(FLOW_DIR)/4_2_tree.odb
