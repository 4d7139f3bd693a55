set_thread_count $::env(THREADS)

proc load_design {database} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
  read_db $database
  load_layer_rc {{} 1.0}
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(PLACE_DONT_USE)
}

# Wire parasitics of the estimates, fitted to the sign-off's extraction at maximum RC. Capacitance is raised by
# RC_DETOUR for the coupling in dense logic, which the fit averages out; the fast corner takes the minimum-RC
# capacitance.
proc load_layer_rc {corners} {
  set file [open $::env(LAYER_RC)]
  set lines [split [read $file] "\n"]
  close $file
  foreach {corner scale} $corners {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} continue
      if {[regexp -- {-capacitance (\S+)} $line -> capacitance]} {
        set capacitance [expr {$capacitance * $scale * $::env(RC_DETOUR)}]
        regsub -- {-capacitance \S+} $line "-capacitance $capacitance" line
      }
      if {$corner ne ""} { append line " -corner $corner" }
      eval $line
    }
  }
}

# A constraint that names nothing stops the flow, rather than leaving a path unconstrained behind a warning.
rename ::sta::sta_warn ::sta::sta_warn_kept
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message] || [string match "*matches no*" $message]} {
    error "constraint names nothing: $message"
  }
  ::sta::sta_warn_kept $id $message
}

# With scan_free, the flow leaves the scan enable and test mode free of their case analysis, so that repair
# buffers their nets; with no input delay they start no timed path. The sign-off modes hold them.
proc read_constraints {mode aging {scan_free 0}} {
  set ::env(AGING) $aging
  set ::AGING $aging
  read_sdc sdc/$mode.sdc
  if {$scan_free} {
    unset_case_analysis [get_ports {scan_en test_mode}]

    # With test mode free, the reset bypass joins the pin resets to the link outputs through gates alone. No
    # sign-off mode has that path: function holds test mode low and shift holds the resets inactive.
    set_false_path -from [get_ports {core_rst_n link_rst_n}] -to [all_outputs]
  }
}

# check_setup findings stop the flow; only the asynchronous inputs go without an input delay, and scan inputs of
# flip-flops until the chains are stitched
proc check_timing_setup {{unstitched 0}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts $text
  set problems {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*missing set_input_delay*" $heading] && $name in $::env(ASYNC_INPUTS)} continue
    if {$unstitched && [string match "*unconstrained endpoints*" $heading] && [string match "*/SCD" $name]} continue
    lappend problems "$heading: $name"
  }
  puts "timing: check_setup [llength $problems] problems"
  if {[llength $problems]} {
    error "check_setup: [join [lrange $problems 0 9] {; }]"
  }
}

proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins are unconnected, such as [lrange $missing 0 4]"
  }
}

proc write_stage {database} {
  write_db $database.tmp
  file rename -force $database.tmp $database
}
