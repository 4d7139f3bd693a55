source flow/back_end.tcl
load_corners $::env(EXTRACT_DATABASE)

# Cut resistances as the sign-off takes them for the kit, in ohms a cut; the stock view has a tenth of that.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $::env(EXTRACT_SPEF)
write_spef $nominal

# The maximum and minimum RC corners scale capacitance by 1.12 and 0.88, as the sign-off's corner files do.
set stem [file rootname $nominal]
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: no *C_UNIT 1 PF line in $nominal"
  }
  set file [open ${stem}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
