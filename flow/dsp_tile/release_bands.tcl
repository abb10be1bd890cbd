# The slice fences have done their work once global placement has spread the
# slices into their bands. Repair and clock buffers join no group, so the
# fences are removed here and later legalization moves cells only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The cascade flops were fixed in their rows for global placement. They are
# legal there, so freeing them now only lets resizing and legalization treat
# them like other cells.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released != 130} {
    error "released $released fixed cascade flops, expected 130"
}

# The port buffers were fixed beside their pins for global placement
# (pre_global_place.tcl). They are legal there and now take part in repair
# and legalization like other cells.
source [file join $::env(TILE_FLOW) port_cells.tcl]
set released 0
foreach pair [port_cells $block] {
    set inst [lindex $pair 1]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
        incr released
    }
}
if {$released == 0} {
    error "found no fixed port buffers to release"
}
utl::info FLW 922 "Released $released port buffers."
