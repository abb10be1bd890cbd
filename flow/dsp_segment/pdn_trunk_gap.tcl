# M8 OVER THE CLOCK TRUNK
# Every other M8 pair is cut over the trunk's column, so that the trunk sees
# the M8 load of a 10.24 um pitch while the rest of the strip keeps 5.12 um.
# At the full pitch the M8 pairs added 13.6 fF to the trunk's nets and 8.8 ps
# to the tile pins' clock arrival at SS (runs/power_recovery.rst). The kept
# pairs carry the SRAMs' current across the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The column is found as clock_tree.tcl finds it, midway between the SRAMs'
# east edges and the tiles' west edges.
set sram_east 0
set tile_west ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq "dsp_tile"} {
    set west [[$inst getBBox] xMin]
    if {$tile_west eq "" || $west < $tile_west} {
      set tile_west $west
    }
  }
}
if {!$sram_east || $tile_west eq ""} {
  error "no SRAM or tile is placed, so the trunk's column is unknown"
}
set trunk_x [expr {($sram_east + $tile_west) / 2}]
set half_width [expr {round($::env(TRUNK_M8_GAP) / 2.0 * $dbu)}]
set gap_low [expr {$trunk_x - $half_width}]
set gap_high [expr {$trunk_x + $half_width}]

# The pairs on the 10.24 um pitch start at the grid's offset.
set core [$block getCoreArea]
set first [expr {[$core yMin] + round(2.0 * $dbu)}]
set pitch [expr {round(10.24 * $dbu)}]
set step [expr {round(2.0 * $dbu)}]

set cut 0
set kept 0
set cut_stripes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set phase [expr {($centre - $first) % $pitch}]
      if {$phase == 0 || $phase == $step} {
        incr kept
        continue
      }
      if {[$box xMax] <= $gap_low || $gap_high <= [$box xMin]} {
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      if {$x0 < $gap_low} {
        odb::dbSBox_create $swire $layer $x0 $y0 $gap_low $y1 $type
      }
      if {$gap_high < $x1} {
        odb::dbSBox_create $swire $layer $gap_high $y0 $x1 $y1 $type
      }
      lappend cut_stripes [list $y0 $y1]
      incr cut
    }
  }
}

# Vias to M8 inside a cut go with it.
set vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {"M8" ni $names} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $gap_low || $gap_high < $x} {
        continue
      }
      foreach stripe $cut_stripes {
        lassign $stripe low high
        if {$low <= $y && $y <= $high} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}

if {!$cut || !$kept} {
  error "M8 gap over the trunk: $cut stripes cut and $kept kept, expected both"
}
utl::info FLW 932 [format "Cut %d M8 stripes and %d vias over the clock trunk, x %.3f to %.3f um; %d stripes kept whole." \
  $cut $vias [expr {double($gap_low) / $dbu}] [expr {double($gap_high) / $dbu}] $kept]
