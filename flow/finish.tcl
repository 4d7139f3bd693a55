source flow/back_end.tcl
load_corners $::env(FLOW_DIR)/5_3_eco.odb
set ::clock_tree_built 1
read_constraints func 1 1
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

global_connect
check_supplies
check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt
set antennas 0
if {[file exists $reports/final_antennas.txt]} {
  set report [open $reports/final_antennas.txt]
  set antennas [regexp -all -line {^Net: } [read $report]]
  close $report
}

# Every trunk net, by the rule that it carries: routed length and narrowest drawn width on each layer. Wire below
# the trunk layers is the pin access of its buffers and gates.
set ndr [$block findNonDefaultRule clock_trunk]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/clock_trunk_layers.txt w]
puts $out [format "%-44s %-10s %10s %9s" net layer length_um width_um]
set trunk 0
set outside 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} continue
  incr trunk
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out [format "%-44s %-10s" [$net getName] unrouted]
    incr outside
    continue
  }
  set lengths {}
  set widths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      }
      11 { set width [[$decoder getRule] getWidth] }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
      }
      4 - 5 {
        set point [lrange [expr {$code == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          set name [$layer getName]
          dict incr lengths $name [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {![dict exists $widths $name] || $width < [dict get $widths $name]} { dict set widths $name $width }
        }
        set last $point
      }
    }
  }
  dict for {layer length} $lengths {
    puts $out [format "%-44s %-10s %10.2f %9.3f" [$net getName] $layer [expr {double($length) / $dbu}] \
      [expr {double([dict get $widths $layer]) / $dbu}]]
    set rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer]]
    if {([$rule getWidth] <= [[$rule getLayer] getWidth] || [dict get $widths $layer] < [$rule getWidth])
        && $length > 10 * $dbu} {
      incr outside
    }
  }
}
close $out
puts "6_final: $trunk trunk nets, $outside layers of them with over 10 um narrower than the rule or unrouted"

# final database, DEF and netlist ahead of extraction, which drops the router's patches
write_stage $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $::env(FLOW_DIR)/6_final.v
write_sdc $::env(FLOW_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
read_spef -corner slow $::env(FLOW_DIR)/6_final.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final.spef

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_stage 6_final [list antenna_nets $antennas trunk_nets $trunk trunk_nets_off_layers $outside]
