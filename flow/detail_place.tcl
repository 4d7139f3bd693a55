source flow/common.tcl

# Setup repair can string long runs of rebuffer cells on a path and then fail on it; those runs go.
proc remove_rebuffer_runs {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [lindex [split [[$iterm getInst] getName] /] end]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "place: [llength $chained] rebuffer cells in runs removed"
  # an empty list would remove every buffer
  if {[llength $chained]} {
    remove_buffers {*}[get_cells [string map {\\ {}} $chained]]
  }
}

# New cells inside a fence's span join that fence, so that legalizing keeps them where repair put them. A channel
# fence fills its slice from the south edge up to its table's halo. Their names don't decide, since repair names a
# buffer after the driver's module wherever it stands.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  # a fence on the core's bottom row reaches down to the die edge, where the port buffers stand
  set core_bottom [[$block getCoreArea] yMin]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group x0 x1 y0 y1
      if {$x >= $x0 && $x < $x1 && $y < $y1 && ($y >= $y0 || $y0 <= $core_bottom)} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "place: $adopted new cells joined the fences"
}

load_design $::env(FLOW_DIR)/3_2_stitched.odb
read_constraints func 1 1
estimate_parasitics -placement

# a buffer at every port
buffer_ports -inputs -outputs

# slew, capacitance and fanout, with the mode ports free; timing repair then sees the functional mode alone
repair_design -max_wire_length $::env(MAX_WIRE_UM)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup, then again by sizing alone once the runs of rebuffer cells are gone
repair_timing -setup -repair_tns 100
remove_rebuffer_runs
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 100

# legal rows
adopt_into_fences
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

write_stage $::env(FLOW_DIR)/3_place.odb
