# Loads one stage of the tile with the Liberty of one corner only, for figures
# and views that must not mix corners. Runs under ORFS's 'make run', which
# provides the library lists and the results folder.

proc tile_corner_libraries {corner} {
    switch -- $corner {
        ss { return $::env(WC_NLDM_LIB_FILES) }
        tt { return [concat $::env(TC_NLDM_LIB_FILES) $::env(TC_NLDM_DFF_LIB_FILE)] }
        ff { return $::env(BC_NLDM_LIB_FILES) }
    }
    error "unknown corner $corner, expected ss, tt or ff"
}

# Stage numbers follow ORFS: 3 placement, 4 clock tree, 5 routing, 6 final.
proc tile_load_corner {corner stage {drivers 1}} {
    set database [file join $::env(RESULTS_DIR) $stage.odb]
    if {![file exists $database]} {
        error "$database does not exist"
    }
    foreach library [lsort -unique [tile_corner_libraries $corner]] {
        read_liberty $library
    }
    read_db $database
    set number [string index $stage 0]

    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef [file join $::env(RESULTS_DIR) $stage.spef]
    if {$number >= 6 && [file exists $spef]} {
        read_spef $spef
    } elseif {$number == 5} {
        estimate_parasitics -global_routing
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    # The views leave out the input drivers, because write_timing_model
    # counts the clock pin's driving cell into every arc. They leave out the
    # port delays as well, which the model does not use, so that the views can
    # set their own without replacing a delay that has a reference pin. They
    # leave out the output loads too: write_timing_model times the outputs
    # with the SDC's load still on the port, but takes the driver's own delay
    # out at the wire's load alone before it adds the table's load, so each
    # clock-to-output arc carried the driver's delay into the SDC load twice
    # (27.8 ps on fab_result[6] at SS, 10 fF). A lower set_load on a port
    # does not replace the SDC's in this OpenSTA, so the load is never set.
    set skipped [expr {$drivers ? {} : {set_driving_cell set_input_delay set_output_delay set_load}}]
    foreach command $skipped {
        rename ::$command ::tile_$command
        proc ::$command {args} {}
    }
    set ::clock_tree_built [expr {$number >= 4}]
    read_sdc $::env(TILE_SDC)
    foreach command $skipped {
        rename ::$command {}
        rename ::tile_$command ::$command
    }
    if {$number >= 4} {
        set_propagated_clock [all_clocks]
    }
}
