source [file join $::env(TILE_FLOW) scan_stitch.tcl]

# SPARE CELLS
# The groups are placed once the registers have their global places, at the
# centres of each slice's control registers and of its cascade path. They
# stay fixed from here to the end.
source [file join $::env(TILE_FLOW) spare_plan.tcl]
set block [ord::get_db_block]
set rows [spare_rows $block]
set taken [spare_occupancy $block $rows]
set plan [tile_spare_plan $block]
set spare_count 0
dict for {name centre} $plan {
    incr spare_count [llength [spare_group_create $block $rows taken $name {*}$centre]]
}
global_connect
spare_protect $block
utl::info FLW 930 "Placed $spare_count spare cells in [dict size $plan] groups."
