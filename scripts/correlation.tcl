source flow/common.tcl

foreach name {SLOW_LIB MACRO_SLOW_LIBS PLATFORM_DIR TIGHTEN_DIR MIN_ROUTING_LAYER SIGNAL_TOP_LAYER ROUTE_ADJUST_METAL2
              ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER CORRELATION_DATABASE FLOW_SPEF SIGNOFF_SPEF SIGNOFF_FACTS LAYER_RC
              CORRELATION_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {SLOW_LIB CORRELATION_DATABASE FLOW_SPEF SIGNOFF_SPEF SIGNOFF_FACTS LAYER_RC} {
  if {![file isfile $::env($name)]} { error "$::env($name): no such file" }
}
set endpoint_count [expr {[info exists ::env(CORRELATION_ENDPOINTS)] ? $::env(CORRELATION_ENDPOINTS) : 20}]

# design as sign-off times it
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_db $::env(CORRELATION_DATABASE)
set ::clock_tree_built 1
read_constraints func 1
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# worst sign-off setup endpoints
set facts [open $::env(SIGNOFF_FACTS)]
set ends {}
foreach line [split [read $facts] \n] {
  set fields [split $line \t]
  if {[lrange $fields 0 2] eq {slack max setup}} { lappend ends [list [lindex $fields 4] [lindex $fields 5]] }
}
close $facts
if {[llength $ends] < $endpoint_count} { error "$::env(SIGNOFF_FACTS): only [llength $ends] setup endpoints" }
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$endpoint_count - 1}]]

# One path split into its parts, from the expanded report. The data path starts at the launch register's output;
# an input pin's increment is the delay of the net into it.
proc path_parts {endpoint} {
  set pin [get_pins $endpoint]
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {input_pins} -digits 4
  set text [sta::redirect_string_end]
  set path [lindex [sta::find_timing_paths -to $pin -path_delay max] 0]
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set parts [dict create launch 0 cell 0 wire 0 load 0 capture 0 uncertainty 0 crpr 0 setup 0 slack {} start $start]
  set phase launch
  set time 0
  set edge 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((.+)\)\s*$} $line -> step at name cell]} {
      set name [string map {\\ {}} $name]
      if {$phase eq "launch" && $name eq $start} {
        dict set parts launch $time
        set phase data
      }
      if {$phase eq "data"} {
        set port [expr {$cell in {in out}}]
        if {$cell eq "out" || !$port && [sta::pin_direction [get_pins $name]] eq "input"} {
          dict set parts wire [expr {[dict get $parts wire] + $step}]
        } else {
          dict set parts cell [expr {[dict get $parts cell] + $step}]
          if {!$port} {
            set net [[get_pins $name] net]
            dict set parts load [expr {[dict get $parts load] + 1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]
          }
        }
      }
      set time $at
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step at]} {
      set edge $at
      set time $at
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line]} {
      set phase capture
    } elseif {$phase eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} \
                                        $line -> step at what]} {
      if {[dict get $parts capture] == 0} { dict set parts capture [expr {$time - $edge}] }
      dict set parts [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr {library setup time} setup} $what] $step
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set parts slack $value
    }
  }
  if {$phase ne "capture" || [dict get $parts slack] eq ""} { error "cannot split the path to $endpoint:\n$text" }
  return $parts
}

proc measure {label} {
  global ends results
  foreach end $ends {
    dict set results $label [lindex $end 1] [path_parts [lindex $end 1]]
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { dict get $results $label [lindex $end 1] slack }]]
  puts "correlation: $label worst [format %.3f $worst]"
}

# flow extraction, then sign-off
# The flow's SPEF comes from the database with hierarchy, where the tree builder's names under a kept module carry
# an escaped slash. The database here is flat and spells them plain, so a copy with plain slashes is read, under
# the divider of the sign-off SPEF, which no name holds.
set plain_spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] correlation_[pid].spef]
exec sed -e {s|\\/|/|g} -e {s|^[*]DIVIDER /$|*DIVIDER \||} $::env(FLOW_SPEF) > $plain_spef
set results {}
foreach {label spef} [list flow_rcx $plain_spef signoff $::env(SIGNOFF_SPEF)] {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  measure $label
}
file delete $plain_spef

# global routes as the flow makes them
set block [ord::get_db_block]
set ndr [$block findNonDefaultRule clock_trunk]
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  set rule [$ndr getLayerRule $layer]
  if {$rule ne "NULL" && [$rule getWidth] > [$layer getWidth]} { lappend trunk_layers [$layer getName] }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(SIGNAL_TOP_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_iterations 100 -allow_congestion

# estimates
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
measure grt_stock

# platform wires with sign-off's per-cut resistances
foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20e-3 }
set_layer_rc -via TopVia1 -resistance 4e-3
estimate_parasitics -global_routing
measure grt_stock_vias

source $::env(LAYER_RC)
estimate_parasitics -global_routing
measure grt_fitted

# tables
set labels {grt_stock grt_stock_vias grt_fitted flow_rcx signoff}
set out [open $::env(CORRELATION_OUT) w]
puts $out "Generated by scripts/correlation.tcl from $::env(CORRELATION_DATABASE),"
puts $out "$::env(FLOW_SPEF), $::env(SIGNOFF_SPEF) and $::env(LAYER_RC), with [file tail $::env(SLOW_LIB)]."
puts $out "Setup at slow, func mode, aged derates; [llength $ends] worst sign-off endpoints; times in ns."
puts $out "grt_stock: global routes, platform RC. grt_stock_vias: same with sign-off via resistance."
puts $out "grt_fitted: global routes, fitted layer RC. flow_rcx: flow extraction. signoff: sign-off SPEF."
puts $out "signoff_rpt: the slack in sign-off's own report. wire_fF: wire capacitance summed over the data path's nets.\n"
puts $out "Mean over the endpoints"
puts $out [format "%-16s %8s %8s %8s %8s %8s %8s %8s %8s %9s" parasitics worst slack launch capture skew crpr cell wire wire_fF]
foreach label $labels {
  set sums [dict create slack 0 launch 0 capture 0 crpr 0 cell 0 wire 0 load 0]
  set worst 1e9
  dict for {endpoint parts} [dict get $results $label] {
    foreach key [dict keys $sums] { dict set sums $key [expr {[dict get $sums $key] + [dict get $parts $key]}] }
    set worst [expr {min($worst, [dict get $parts slack])}]
  }
  set n [llength $ends]
  puts $out [format "%-16s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.1f" $label $worst \
    [expr {[dict get $sums slack] / $n}] [expr {[dict get $sums launch] / $n}] [expr {[dict get $sums capture] / $n}] \
    [expr {([dict get $sums capture] - [dict get $sums launch]) / $n}] [expr {[dict get $sums crpr] / $n}] \
    [expr {[dict get $sums cell] / $n}] [expr {[dict get $sums wire] / $n}] [expr {[dict get $sums load] / $n}]]
}
foreach {key title} {slack "Slack" cell "Data cell delay" wire "Data net delay" load "Data wire capacitance (fF)"
                     skew "Clock skew (capture less launch latency)"} {
  puts $out "\n$title"
  set heading [format "%-72s%s" endpoint [join [lmap label $labels { format %15s $label }] ""]]
  puts $out [expr {$key eq "slack" ? "$heading[format %15s signoff_rpt]" : $heading}]
  foreach end $ends {
    set endpoint [lindex $end 1]
    set row {}
    foreach label $labels {
      set parts [dict get $results $label $endpoint]
      set value [expr {$key eq "skew" ? [dict get $parts capture] - [dict get $parts launch] : [dict get $parts $key]}]
      append row [format [expr {$key eq "load" ? "%15.1f" : "%15.3f"}] $value]
    }
    if {$key eq "slack"} { append row [format %15.3f [lindex $end 0]] }
    puts $out [format "%-72s%s" $endpoint $row]
  }
}
close $out
puts "correlation: wrote $::env(CORRELATION_OUT)"
