# An SRAM output whose loads lie far along the table drives the whole run itself, and the read data pins allow only
# 64 fF. Each such output gets a buffer straight across its halo from the pin, so the macro drives one halo's width
# of wire, one buffer and that buffer's diode.
proc buffer_macro_outputs {{reach_um 150} {buffer sg13g2_buf_4}} {
  set block [ord::get_db_block]
  set halo $::env(MACRO_HALO_UM)
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] ok px py
      set loads {}
      set farthest 0
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] ok lx ly
        set farthest [expr {max($farthest, abs($lx - $px) + abs($ly - $py))}]
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      if {![llength $loads] || [ord::dbu_to_microns $farthest] <= $reach_um} continue

      # the buffer sits in the first rows outside the halo, on the side of the pin
      set x [ord::dbu_to_microns $px]
      if {$py < $middle} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - $halo - 6}]
      } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + $halo + 2}]
      }
      set name macro_out_$added
      insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name $name -net_name ${name}_out -location [list $x $y]
      incr added
    }
  }
  puts "macro loads: $added SRAM outputs buffered beside their pins"
  return $added
}

# The tightest max_transition of the SRAMs' slow views (their input pins' 0.5952 ns, below the design's 0.6 ns). It is
# read from the views themselves, so that another SRAM view brings its own.
proc macro_input_slew_limit {} {
  set limit {}
  foreach lib $::env(MACRO_SLOW_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    foreach {match value} [regexp -all -inline {\n\s*max_transition\s*:\s*"?([0-9.]+)"?\s*;} $text] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  if {$limit eq ""} { error "macro loads: no max_transition in the SRAMs' slow views" }
  return $limit
}

# repair_design leaves an SRAM input pin anywhere below its Liberty limit: it applies -slew_margin to the limits
# that it repairs against, and not to the SRAM pins' own max_transition (at global route of run 26's rebuild, five
# address pins stood between 0.49 and 0.61 ns after repair_design with a margin of 20%). A weak driver there, such
# as the address select's sg13g2_o21ai_1, then crosses the limit when legalizing moves it or once the wire is
# extracted (run 26: 0.626 and 0.618 ns). Each SRAM data input whose slew at slow stands above the limit less the
# margin gets a buffer beside its driver, which then drives only that buffer; its name starts with the prefix of
# the stage. The SRAM pin keeps its antenna diode, which moves to the buffer's net with it. Returns the number of
# buffers.
proc buffer_macro_inputs {margin_pct buffer prefix} {
  set block [ord::get_db_block]
  set limit [macro_input_slew_limit]
  set band [expr {$limit * (1.0 - $margin_pct / 100.0)}]
  set added 0
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} { error "macro loads: [$inst getName]/[[$iterm getMTerm] getName] found [llength $pin] times" }
      if {[sta::is_clock $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $band} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] ok x y
      # the SRAM pin's own antenna diode (global route stage: the one nearest the pin) goes with it to the new net
      lassign [$iterm getAvgXY] ok px py
      set diode NULL
      set nearest 0
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[[$cell getMaster] getName] ne $::env(ANTENNA_CELL) || ![string match antenna_macro_* [$cell getName]]} continue
        lassign [$load getAvgXY] ok dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$diode eq "NULL" || $distance < $nearest} { set diode $load; set nearest $distance }
      }
      set name ${prefix}_$added
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $name -net_name ${name}_in \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$diode ne "NULL"} {
        set moved [$iterm getNet]
        if {$moved eq $net} { error "macro loads: [$inst getName] still on [$net getName] after its buffer" }
        $diode disconnect
        $diode connect $moved
      }
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [format %.3f $slew]"
      incr added
    }
  }
  puts "macro loads: $added SRAM inputs above [format %.3f $band] ns (limit $limit less $margin_pct%) buffered beside their drivers"
  foreach name $names { puts "macro loads: buffered $name" }
  return $added
}
