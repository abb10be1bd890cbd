namespace eval eco_hold {
  variable folder [file dirname [file normalize [info script]]]
}

# HOLD ECO
# Repair at global routing works on estimated wires, and a few fabric shift paths came out short of hold at FF once
# the routed segment was extracted (sign-off: 5.1 ps on scan_in[4] into the write port's hold synchronizer). Every
# endpoint that lies within the margin of a hold miss at the fast corner gets delay buffers in front of it, and the
# nets that changed are routed again. Repair at global routing would also have moved other cells.
set hold_margin 10.0
set buffer_step 9.0
set buffer_cell BUFx2_ASAP7_75t_R

# Extraction drops the router's patch shapes from the wires (13,370 minimum-area markers at sign-off when it ran in
# this session), so the routed database is timed on extracted parasitics in a session of its own
# (eco_hold_timing.tcl), which lists the endpoints.
proc eco_hold::short_endpoints {margin} {
  set routed [file join $::env(RESULTS_DIR) 5_2_hold_eco.odb]
  set listing [file join $::env(RESULTS_DIR) 5_2_hold_eco.txt]
  write_db $routed
  set ::env(HOLD_ECO_MARGIN) $margin
  set ::env(HOLD_ECO_ENDPOINTS) $listing
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $eco_hold::folder eco_hold_timing.tcl] >@ stdout 2>@ stderr
  set found {}
  set handle [open $listing]
  while {[gets $handle line] >= 0} {
    lassign $line name slack
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "hold ECO: the timer does not know $name"
    }
    lappend found $pin $slack
  }
  close $handle
  file delete $routed $listing
  return $found
}

set block [ord::get_db_block]
set short [eco_hold::short_endpoints $hold_margin]
puts "Hold ECO: [expr {[llength $short] / 2}] endpoints within $hold_margin ps of a hold miss at the fast corner"

if {[llength $short]} {
  # EDITS
  global_route -start_incremental
  set changed_nets {}
  set added 0
  foreach {pin slack} $short {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "hold ECO: [get_full_name $pin] is not an instance pin"
    }
    lappend changed_nets [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set count [expr {min(4, max(1, int(ceil(($hold_margin - $slack) / $buffer_step))))}]
    puts [format "Hold ECO: %s at %.1f ps gets %d buffers" [get_full_name $pin] $slack $count]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
        -buffer_name hold_eco -net_name hold_eco_net
      incr added
    }
  }

  # PLACEMENT
  # Only the new buffers move. Every other cell is locked for the legalizer and released after it.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # ROUTING
  foreach name [lsort -unique $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_hold_eco_drc.rpt] -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  puts "Hold ECO: added $added buffers"
}
