# Transitions against the specification's limits at the slow, typical and fast corners.
# Usage: openroad -no_init -no_splash -exit scripts/check_transitions.tcl
# Environment: DATABASE (build/flow/3_place.odb), SDC (sdc/func.sdc), AGING (1), REPORT
# (build/own_checks/transitions/NAME.rpt), and SPEF_DIR with CORNER.spef or the sign-off command's corner files.
# Each corner is timed in an openroad session of its own.

set data_limit 0.6
set clock_limit 0.3
set corners {slow typical fast}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/3_place.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/func.sdc"}]
if {![info exists ::env(AGING)]} { set ::env(AGING) 1 }
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) \
  : "build/own_checks/transitions/[file rootname [file tail $database]].rpt"}]

proc fail {message} {
  puts "check_transitions: FAIL $message"
  exit 1
}

# a setting of the flow, from make's environment or else from the flow's configuration
proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  set rule "show:\n\t@echo \$($name)\n"
  if {[catch {exec make --no-print-directory -s -f flow/config.mk -f - show << $rule} value] || $value eq ""} {
    fail "cannot read $name from flow/config.mk"
  }
  return $value
}

proc number {value} {
  expr {[string is double -strict $value] ? $value : 0.0}
}

if {[info exists ::env(TRANSITION_CORNER)]} {

  # one corner: kit and macro views as the flow stages load them
  set corner $::env(TRANSITION_CORNER)
  set prefix [dict get {slow SLOW typical TYP fast FAST} $corner]
  read_liberty [setting ${prefix}_LIB]
  foreach lib [setting MACRO_${prefix}_LIBS] { read_liberty $lib }
  read_db $database
  source [setting PLATFORM_DIR]/setRC.tcl
  read_sdc $sdc

  # parasitics
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF_DIR)]} {
    # the flow's corner names, or the sign-off command's (slow_1p08V_125C.spef and so on)
    set spef [glob -nocomplain $::env(SPEF_DIR)/$corner.spef \
      $::env(SPEF_DIR)/[dict get {slow slow typical typ fast fast} $corner]_*.spef]
    if {[llength $spef] != 1} { fail "no single $corner parasitics file in $::env(SPEF_DIR)" }
    read_spef [lindex $spef 0]
    set parasitics "read from [lindex $spef 0]"
  } elseif {$routed} {
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/IHP_rcx_patterns.rules
    set parasitics "extracted from the routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, before routing"
  }

  # every pin and port, split into clock network and data
  set rows {}
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
  foreach pin $pins {
    set slew [number [get_property $pin slew_max]]
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    lappend rows [list $slew $kind [get_full_name $pin]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]

  set file [open $report.$corner w]
  puts $file "corner $corner, parasitics $parasitics"
  set summary "$corner [llength $rows]"
  foreach kind {data clock} limit [list $data_limit $clock_limit] {
    set listed [lsearch -all -inline -index 1 $rows $kind]
    set violations 0
    foreach row $listed {
      if {[lindex $row 0] > $limit} { incr violations }
    }
    lassign [lindex $listed 0] worst - worst_pin
    if {$worst eq ""} { set worst 0.0; set worst_pin - }
    puts $file "\n$kind pins: [llength $listed], worst [format %.3f $worst] ns at $worst_pin, $violations over $limit ns"
    foreach row [lrange $listed 0 199] {
      lassign $row slew - name
      puts $file [format "  %8.3f  %s%s" $slew $name [expr {$slew > $limit ? "  VIOLATED" : ""}]]
    }
    if {$violations > 200} {
      puts $file "  and [expr {$violations - 200}] more pins over the limit"
    }
    append summary " $kind [format %.3f $worst] $worst_pin $violations"
  }
  close $file
  puts "transitions: $summary"
  puts "parasitics: $parasitics"
  exit 0
}

# limits of the tightening output against the specification's
set tighten [expr {[info exists ::env(TIGHTEN_DIR)] ? $::env(TIGHTEN_DIR) : "build/flow/tighten"}]
if {[catch {open $tighten/tighten.json} file]} { fail "missing $tighten/tighten.json" }
set text [read $file]
close $file
foreach kind {data clock} limit [list $data_limit $clock_limit] {
  if {![regexp "\"$kind\": (\[0-9.\]+)" $text - tightened] || $tightened != $limit} {
    fail "the tightening output limits $kind transitions to [expr {[info exists tightened] ? $tightened : {nothing}}] ns, the specification to $limit ns"
  }
}
foreach file [list $database $sdc] {
  if {![file exists $file]} { fail "missing $file" }
}

# the corners side by side, one thread each
file mkdir [file dirname $report]
set runs {}
foreach corner $corners {
  set ::env(TRANSITION_CORNER) $corner
  set log $report.$corner.log
  lappend runs $corner $log [open "|openroad -no_init -no_splash -threads 1 -exit $script >& $log" w]
}
unset ::env(TRANSITION_CORNER)
set crashed {}
foreach {corner log channel} $runs {
  if {[catch {close $channel}]} { lappend crashed $corner }
}

set violations 0
set file [open $report w]
puts $file "transitions of $database with $sdc (AGING $::env(AGING)), limits $data_limit ns on data and $clock_limit ns on clock pins"
foreach {corner log channel} $runs {
  set text ""
  catch {
    set channel [open $log]
    set text [read $channel]
    close $channel
  }
  if {$corner in $crashed || ![regexp -line {^transitions: (.*)$} $text - summary]} {
    close $file
    puts [join [lrange [split [string trim $text] "\n"] end-4 end] "\n"]
    fail "the $corner corner did not run, see $log"
  }
  regexp -line {^parasitics: (.*)$} $text - parasitics
  lassign $summary - pins - data_worst data_pin data_over - clock_worst clock_pin clock_over
  puts [format "%-8s data worst %.3f ns (%s), %d over %s; clock worst %.3f ns (%s), %d over %s" \
    $corner $data_worst $data_pin $data_over $data_limit $clock_worst $clock_pin $clock_over $clock_limit]
  incr violations [expr {$data_over + $clock_over}]
  set channel [open $report.$corner]
  puts $file "\n[read $channel]"
  close $channel
  file delete $report.$corner
}
close $file
puts "parasitics: $parasitics"
puts "report: $report"
if {$violations} {
  puts "check_transitions: FAIL $violations pin transitions over their limit in [llength $corners] corners"
  exit 1
}
puts "check_transitions: PASS no pin over $data_limit ns on data or $clock_limit ns on clocks at [join $corners {, }]"
