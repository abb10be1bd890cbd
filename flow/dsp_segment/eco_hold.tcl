namespace eval eco_hold {
  variable folder [file dirname [file normalize [info script]]]
}

# HOLD ECO
# Repair at global routing works on estimated wires and on the tile's views, and flat timing of the routed segment
# (tile netlists with their own parasitics) found hold misses at FF on tile input registers that sign-off on the views
# passed. Every segment-level pin that lies within the margin of a hold miss in flat timing at the fast corner, in
# either mode, gets delay buffers in front of it, and the nets that changed are routed again. An endpoint inside a
# tile is repaired at the tile pin through which its data enters.
set hold_margin 8.0
set buffer_step 9.0
set buffer_cell BUFx2_ASAP7_75t_R

# Extraction drops the router's patch shapes from the wires (13,370 minimum-area markers at sign-off when it ran in
# this session), so the routed database is extracted in a session of its own (eco_hold_timing.tcl), and
# scripts/flat_timing.py times it flat with the tiles.
proc eco_hold::short_endpoints {margin} {
  set routed [file join $::env(RESULTS_DIR) 5_2_hold_eco.odb]
  set listing [file join $::env(RESULTS_DIR) 5_2_hold_eco.txt]
  set ::env(HOLD_ECO_SPEF) [file join $::env(RESULTS_DIR) 5_2_hold_eco.spef]
  set ::env(HOLD_ECO_NETLIST) [file join $::env(RESULTS_DIR) 5_2_hold_eco.v]
  write_db $routed
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $eco_hold::folder eco_hold_timing.tcl] >@ stdout 2>@ stderr
  exec python3 [file join $::env(PROJECT_ROOT) scripts flat_timing.py] --level segment --corners ff --modes func shift \
    --segment-netlist $::env(HOLD_ECO_NETLIST) --segment-spef $::env(HOLD_ECO_SPEF) \
    --tile-netlist [file join $::env(TILE_VIEWS) dsp_tile.v] --tile-spef $::env(TILE_SPEF) \
    --hold-list $listing --hold-margin $margin --jobs 2 --out [file join $::env(RESULTS_DIR) hold_eco_flat] \
    >@ stdout 2>@ stderr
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
  file delete $routed $listing $::env(HOLD_ECO_SPEF) $::env(HOLD_ECO_NETLIST)
  return $found
}

set block [ord::get_db_block]
set short [eco_hold::short_endpoints $hold_margin]
puts "Hold ECO: [expr {[llength $short] / 2}] pins within $hold_margin ps of a hold miss at the fast corner in flat timing"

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
