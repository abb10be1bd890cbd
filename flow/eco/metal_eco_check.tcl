foreach name {ECO_ROUTED ECO_TOUCHED ECO_PINS ECO_DRC_REPORT ECO_START_SDC ECO_START_DB ECO_LIST_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "metal ECO check: $name is not set or does not exist"
  }
}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  return $lines
}
set touched {}
foreach name [read_lines $::env(ECO_TOUCHED)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO check: no net $name in $::env(ECO_ROUTED)"
  }
  lappend touched $net
}
set touched_names [lmap net $touched {$net getName}]

# CHECKS
# No router marker may name a touched net, and every touched net must be
# routed and free of antenna violations. The router held every other net, so
# its markers name touched nets alone.
set handle [open $::env(ECO_DRC_REPORT)]
set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $handle]]
close $handle
set own 0
foreach marker $markers {
  foreach source [lrange [regexp -all -inline {\S+} $marker] 1 end] {
    regsub {^net:} $source "" source
    if {[lsearch -exact $touched_names $source] >= 0} {
      puts "Metal ECO: marker on a touched net: [string trim $marker]"
      incr own
      break
    }
  }
}
puts "Metal ECO: [llength $markers] router markers, $own of them on touched nets"
if {$own} {
  error "metal ECO: detailed routing left $own markers on the touched nets ($::env(ECO_DRC_REPORT))"
}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal ECO: [$net getName] has no wires after routing"
  }
}
set antenna 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    incr antenna [check_antennas -net [$net getName]]
  }
}
if {$antenna} {
  error "metal ECO: $antenna antenna violations on the touched nets"
}
set out_dir [file dirname $::env(ECO_ROUTED)]
file copy -force $::env(ECO_START_SDC) [file join $out_dir 6_1_fill.sdc]

# SLACK OF THE ECO NETS
set report_file [file join $out_dir metal_eco.rpt]
set report [open $report_file w]
puts $report "Metal ECO of $::env(ECO_START_DB)"
puts $report "List: $::env(ECO_LIST_FILE)"
puts $report "Routing layers: $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER), every other net held"
puts $report "Nets routed again: [llength $touched]"
foreach name [lsort $touched_names] {
  puts $report "  $name"
}
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) metal_eco.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  puts $report [format "%-48s %12s %12s" "ECO pin" "setup ps" "hold ps"]
  foreach name [read_lines $::env(ECO_PINS)] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "metal ECO: the timer does not know $name"
    }
    # A path end lasts only until the next search, so each slack is read at once.
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner $slow] 0]
    set setup [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    set path [lindex [find_timing_paths -through $pin -path_delay min -corner $fast] 0]
    set hold [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    puts $report [format "%-48s %12s %12s" [string map {\\ ""} $name] $setup $hold]
  }
} else {
  puts $report "No RCX_RULES: ECO slacks not reported"
}
close $report
puts [exec cat $report_file]
