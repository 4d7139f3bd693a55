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
