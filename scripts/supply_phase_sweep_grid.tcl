read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set upper {M8 M9}

proc via_layers {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# REMOVE M8 AND M9
# The routed database keeps every signal wire, which stays below M8, and the grid up to M7. V7 and V8 go with the
# upper layers, and so do the supply pins, which pdngen puts on M9.
set removed 0
set kept_m7 {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [via_layers $box]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lindex $layers end] in $upper} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {$layers eq "M7"} {
        lappend kept_m7 [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "GRID REMOVED $removed shapes and vias on M8, M9, V7 and V8"

# REBUILD FROM THE GRID SCRIPT
# Only the M7, M8 and M9 stripes and the connections among them are built. pdngen needs the M7 stripes to place V7,
# and its copies of them are taken out again below, so that the routed M7 grid stays as it was.
# The macro grids reach no higher than M7, so they are left out whole.
set keep_layers {M7 M8 M9}
set macro_grids {}
proc option {words name} {
  return [lindex $words [expr {[lsearch -exact $words $name] + 1}]]
}
rename define_pdn_grid sweep_define_pdn_grid
proc define_pdn_grid {args} {
  if {"-macro" in $args} {
    lappend ::macro_grids [option $args -name]
  } else {
    sweep_define_pdn_grid {*}$args
  }
}
rename add_pdn_stripe sweep_add_pdn_stripe
proc add_pdn_stripe {args} {
  if {[option $args -grid] ni $::macro_grids && [option $args -layer] in $::keep_layers} {
    sweep_add_pdn_stripe {*}$args
  }
}
rename add_pdn_connect sweep_add_pdn_connect
proc add_pdn_connect {args} {
  set layers [option $args -layers]
  if {[option $args -grid] ni $::macro_grids && [lindex $layers 0] in $::keep_layers \
      && [lindex $layers 1] in $::keep_layers} {
    sweep_add_pdn_connect {*}$args
  }
}
set swires_before {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    lappend swires_before $swire
  }
}
source $::env(GRID_PDN)
pdngen
source $::env(GRID_TRUNK_GAP)

# Copies of M7 stripes come out; every M7 shape must then be one of the routed database's.
set copies 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    if {$swire in $swires_before} {
      continue
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
        incr copies
      }
    }
  }
}
set m7 {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7 [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[lsort $m7] ne [lsort $kept_m7]} {
  error "the M7 grid changed while M8 and M9 were rebuilt"
}

set counts [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [join [via_layers $box] -] : [[$box getTechLayer] getName]}]
      if {[string match *M8* $layer] || [string match *M9* $layer]} {
        dict incr counts "$name $layer"
      }
    }
  }
}
dict for {key count} $counts {
  puts "GRID SHAPES $key $count"
}
write_db $::env(GRID_OUT)
puts "GRID END removed $removed copies $copies"
