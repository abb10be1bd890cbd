# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One M6 pair sits in every channel, so the strap pitch is a ninth of the tile pitch, centred on the channels.
# pdngen measures an offset from the core's lower edge to the centre of the pair's first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsp_tile"} {
    lappend tile_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set tile_pitch [expr {double([lindex $tile_boxes 1 0] - [lindex $tile_boxes 0 0]) / $dbu}]
set channel_centre [expr {double([lindex $tile_boxes 0 1] + [lindex $tile_boxes 1 0]) / 2 / $dbu}]
set south_centre [expr {double([lindex $tile_boxes 0 0]) / 2 / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set north_centre [expr {($die_height + double([lindex $tile_boxes end 1]) / $dbu) / 2}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {$tile_pitch / 9}]
set first_strap [expr {$m6_spacing / 2 + $m6_width / 2 + $core_bottom}]
set m6_offset [expr {fmod($channel_centre - $first_strap, $m6_pitch)}]
set south_offset [expr {$south_centre - $first_strap}]
# The north margin has room only for narrower straps (the deck allows 0.16 um), which still carry its single row of
# cascade buffers.
set north_width 0.16
set north_offset [expr {$north_centre - ($m6_spacing / 2 + $north_width / 2 + $core_bottom)}]

# CORE GRID
define_pdn_grid -name segment -voltage_domains CORE -pins M9
add_pdn_stripe -grid segment -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid segment -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid segment -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid segment -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid segment -layer M6 -width $m6_width -spacing $m6_spacing -pitch $die_height -offset $south_offset -number_of_straps 1
add_pdn_stripe -grid segment -layer M6 -width $north_width -spacing $m6_spacing -pitch $die_height -offset $north_offset -number_of_straps 1
add_pdn_stripe -grid segment -layer M7 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.2
# M8 carries the current across the strip from the bump straps to the SRAMs' M7 straps: at a 10.24 um pitch it held
# about 8 of the 14 mV of static drop at the SRAM of row 7 (two pairs of 1.6 um over 17 um, 2 mA each). No signal
# routes on M8, so the pairs stand twice as dense.
add_pdn_stripe -grid segment -layer M8 -width 1.6 -spacing 0.4 -pitch 5.12 -offset 2.0
# The M9 pairs stand at the M8 pitch, so that a bump's pad covers three straps of its net at any phase of the bump
# array. At 10.24 um a pad fed one or two, and with a bump column 40 um east of the SRAMs the static drop at their pins
# reached 2.23% (VDD) and 2.10% (VSS), most of it in M8. No signal routes on M9.
add_pdn_stripe -grid segment -layer M9 -width 1.6 -spacing 0.4 -pitch 5.12 -offset 2.0

add_pdn_connect -grid segment -layers {M1 M2}
add_pdn_connect -grid segment -layers {M2 M5}
add_pdn_connect -grid segment -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen's default arrays leave 34.
add_pdn_connect -grid segment -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid segment -layers {M7 M8}
# Wider V8 arrays than this break the GDS check on wires.
add_pdn_connect -grid segment -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Tiles and row drivers bring their supply up on M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells {dsp_tile row_driver} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' supply pins are M4 bars at a 0.768 um pitch. Each SRAM draws about 4 mA, which the core grid's 0.12 um
# M5 straps carried with 2.21% of static drop at its pins. Six M5 pairs and an M6 mesh over it take the current to the
# M7 straps. The M5 pairs stop 1.5 um short of the pin edge, so that the router keeps its access to the pins. The fabric
# ports cross the SRAMs on M6, so the mesh takes a sixth of the M6 tracks there: at a third, global routing overflowed
# on M6 over the SRAM of row 3.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.096 -pitch 1.152 -offset 0.3 -number_of_straps 6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.608 -offset 0.4
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
