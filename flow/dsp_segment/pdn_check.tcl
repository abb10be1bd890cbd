source [file join [file dirname [info script]] pdn_trunk_gap.tcl]

# GRID CLEARANCE
# The segment's straps below M7 must stay off the tiles and the row drivers, whatever the macros' views say.
set block [ord::get_db_block]
set keepouts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dsp_tile"} {
    lappend keepouts [list [$inst getName] [$inst getBBox] {M1 M2 M3 M4 M5 M6}]
  } elseif {$master eq "row_driver"} {
    lappend keepouts [list [$inst getName] [$inst getBBox] {M1 M2 M3 M4 M5 M6}]
  }
}

set intrusions 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      foreach keepout $keepouts {
        lassign $keepout name box layers
        if {$layer ni $layers} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] && [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          if {$intrusions < 10} {
            puts "$net strap on $layer over $name at [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
          }
          incr intrusions
        }
      }
    }
  }
}
if {$intrusions} {
  error "$intrusions segment straps run over tiles or row drivers"
}

# SUPPLY PINS
# pdngen adds a pin shape at every strap end that touches the die edge, on M1,
# M2, M6 and M8 along the west edge. The supply pins of the segment are its M9
# straps, so those shapes are taken out of the pins and the strap ends stay
# plain wires.
set removed 0
set kept 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr kept
        } else {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
}
if {!$kept} {
  error "no M9 supply pins are left"
}
utl::info FLW 931 "Removed $removed supply pin shapes below M9 and kept $kept on M9."
