# ROW DRIVERS
set block [ord::get_db_block]
dict for {name origin} $::row_driver_origins {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$origin
  $inst setPlacementStatus FIRM
}

# TILE CONFIGURATION ANCHORS
# Released, so that legalization and repair may move them locally.
foreach inst $::config_anchors {
  $inst setPlacementStatus PLACED
}

# CASCADE BUFFERS
# Each cascade port buffer is moved into the margin next to its pin, between the pin and the tile, and left for
# detailed placement to legalize.
set die_top [[$block getDieArea] yMax]
set tile_bottom $die_top
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsp_tile"} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match casc_* [$bterm getName]]} {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "[$bterm getName] meets [llength $buffers] cells, expected its port buffer alone"
  }
  set buffer [lindex $buffers 0]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
  if {[$pin yMin] == 0} {
    set y [expr {$tile_bottom / 2}]
  } else {
    set y [expr {($tile_top + $die_top) / 2}]
  }
  $buffer setLocation $x $y
  incr moved
}
puts "Moved $moved cascade port buffers into the margins"

source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN INPUT BUFFERS
# The placer pulled some scan_in buffers next to tile 0's pins, 85 um from their ports, which left the port wires
# unbuffered. Each buffer goes beside its port instead.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getType] ne "CORE"} {
    error "[$bterm getName] meets [llength $loads] instances, expected its port buffer alone"
  }
  set pin [$bterm getBBox]
  [lindex $loads 0] setLocation [expr {[$pin xMax] + [[[lindex $loads 0] getMaster] getWidth]}] [$pin yMin]
  incr moved
}
puts "Moved $moved scan input buffers to their ports"

# SPARE CELLS
# The groups are placed once the registers have their global places, at the
# centres of each tile row's feeder and configuration registers and of the
# register file, write port and register port. They stay fixed from here to
# the end. No group enters the clock trunk's column, whose cells the tree step
# places on the first free sites beside their wanted points.
source [file join [file dirname [info script]] spare_plan.tcl]
set rows [spare_rows $block]
set taken [spare_occupancy $block $rows]
set sram_east 0
set tile_west ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq "dsp_tile"} {
    set west [[$inst getBBox] xMin]
    set tile_west [expr {$tile_west eq "" ? $west : min($tile_west, $west)}]
  }
}
set trunk_x [expr {($sram_east + $tile_west) / 2}]
set trunk_half [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
spare_take $rows taken [expr {$trunk_x - $trunk_half}] 0 [expr {$trunk_x + $trunk_half}] [[$block getDieArea] yMax]

set plan [segment_spare_plan $block]
set spare_count 0
dict for {name centre} $plan {
  incr spare_count [llength [spare_group_create $block $rows taken $name {*}$centre]]
}
global_connect
spare_protect $block
puts "Placed $spare_count spare cells in [dict size $plan] groups"
