source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_hold_eco.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_ECO_SPEF)
write_verilog $::env(HOLD_ECO_NETLIST)

# SLEW
# Every pin whose slew at the slow corner, on the extracted wires, lies within the slew ECO margin of its limit is
# listed with its slew and limit. The flow SDC leaves scan_en and test_mode free, so that both modes are timed at once.
read_spef $::env(HOLD_ECO_SPEF)
set report [file join $::env(RESULTS_DIR) 5_2_hold_eco_slew.rpt]
set max_count 100000
report_check_types -scenes [sta::find_scene slow] -max_slew -verbose -max_count $max_count > $report
set handle [open $report]
set text [read $handle]
close $handle
set blocks [regexp -all -inline -- {Pin \S+ [\^v][^\n]*\n\s*max slew\s+\S+\s*\n\s*slew\s+\S+} $text]
set count [regexp -all -- {\nPin } "\n$text"]
if {$count == 0 || [llength $blocks] != $count} {
  error "slew ECO: read [llength $blocks] of $count pins in $report"
}
set ratio [expr {1.0 - $::env(SLEW_ECO_MARGIN) / 100.0}]
# The report lists pins by slack. If it was cut at its count, the last slack listed must exceed the margin of the
# largest limit, so that no pin within the margin was left out.
if {$count == $max_count} {
  set largest 0.0
  foreach block $blocks {
    regexp -- {max slew\s+(\S+)} $block -> limit
    set largest [expr {max($largest, $limit)}]
  }
  if {![regexp -- {Slack\s+(\S+)[^\n]*\s*$} $text -> last] || $last < (1.0 - $ratio) * $largest} {
    error "slew ECO: the report of $max_count pins ends before the margin of the $largest ps limit"
  }
}
set handle [open $::env(HOLD_ECO_SLEW) w]
set listed 0
foreach block $blocks {
  regexp -- {Pin (\S+) [\^v][^\n]*\n\s*max slew\s+(\S+)\s*\n\s*slew\s+(\S+)} $block -> pin limit slew
  if {![string is double -strict $limit] || ![string is double -strict $slew] || $limit <= 0} {
    error "slew ECO: cannot read the limit and slew of $pin in $report"
  }
  if {$slew > $ratio * $limit} {
    puts $handle [list $pin $slew $limit]
    incr listed
  }
}
close $handle
puts "Slew ECO: $listed of $count pins lie within $::env(SLEW_ECO_MARGIN)% of their slew limit at the slow corner"
