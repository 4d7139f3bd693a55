# Repeater line spacing (flow/lines.tcl) tried on a globally routed database, judged at placement estimates by the
# worst path into one pin, the worst setup slack, cell area and electrical misses.
source flow/back_end.tcl
load_corners $::env(LINE_TRIAL_DATABASE)
set ::clock_tree_built 1
read_constraints func 1 1
source flow/lines.tcl
set block [ord::get_db_block]

set variant $::env(LINE_TRIAL_VARIANT)
set lines [repeater_lines $block $::env(LINE_MIN_BUFFERS) $::env(LINE_MIN_SPAN_UM)]
set buffers [llength [concat {*}$lines]]
switch $variant {
  none {}
  spaced_buf_4 { space_lines $::env(LINE_MIN_BUFFERS) $::env(LINE_MIN_SPAN_UM) sg13g2_buf_4 }
  spaced_buf_8 { space_lines $::env(LINE_MIN_BUFFERS) $::env(LINE_MIN_SPAN_UM) sg13g2_buf_8 }
  sized_buf_8 {
    foreach chain $lines {
      foreach inst $chain { replace_cell [get_cells [$inst getName]] sg13g2_buf_8 }
    }
  }
  default { error "line trial: unknown variant $variant" }
}

# parasitics only now: remove_buffers stops on estimated parasitics (EST-0104)
estimate_parasitics -placement
set pin $::env(LINE_TRIAL_PIN)
set path [find_timing_paths -to $pin -path_delay max -scenes slow]
if {![llength $path]} { error "line trial: no path to $pin" }
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
if {![regexp {Design area ([0-9.]+) um} $area -> cell_area]} { error "line trial: no design area in '$area'" }
puts "line trial: $variant: [llength $lines] lines, $buffers buffers; $pin slack [format %.3f [get_property $path slack]] ns,\
  setup WNS [slack slow max] ns, area $cell_area um2, [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance misses"
