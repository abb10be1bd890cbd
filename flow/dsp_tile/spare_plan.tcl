source [file join $::env(PROJECT_ROOT) flow common spare_cells.tcl]

# Groups per slice among its control registers, besides one by its cascade path.
set ::spare_control_groups 8
# Every control register lies within this distance (um, x plus y) of a
# complete group. A gate taken from a group 20 um away brings about 40 um of
# wire (7 fF) and 50 to 70 ps at SS into the path, and every path into a
# control register of the release 1.2.1 tile had at least 116 ps of setup
# slack at SS.
set ::spare_reach 20.0

proc tile_register_base {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} base
    regsub {\$_.*$} $base {} base
    return $base
}

proc tile_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match ICG* $master]}]
}

# CONTROL REGISTERS
# A slice's registers of at most three bits, and its clock gates: modes,
# operation and channel tags, selects, flags, pointers, counts and valid bits.
# Datapath registers are wider.
proc tile_control_registers {block slice} {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_slice\[$slice\]." $name] != 0} {
            continue
        }
        if {[string match spare_* $name] || ![tile_is_register $inst]} {
            continue
        }
        dict lappend members [tile_register_base $name] $inst
    }
    set control {}
    dict for {base insts} $members {
        if {[string match *u_icg $base] || [llength $insts] <= 3} {
            lappend control {*}$insts
        }
    }
    return $control
}

proc tile_cascade_registers {block slice} {
    set cascade {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_slice\[$slice\].u_dsp_slice/casc_out_data" $name] == 0 && [tile_is_register $inst]} {
            lappend cascade $inst
        }
    }
    return $cascade
}

# Group names and targets (dbu) from the registers' places.
proc tile_spare_plan {block} {
    set plan {}
    foreach slice {0 1} {
        set points [lmap inst [tile_control_registers $block $slice] {spare_register_point $inst}]
        set index 1
        foreach centre [spare_clusters $points $::spare_control_groups] {
            lappend plan "s${slice}_$index" $centre
            incr index
        }
        set points [lmap inst [tile_cascade_registers $block $slice] {spare_register_point $inst}]
        lappend plan "s${slice}_cascade" [lindex [spare_clusters $points 1] 0]
    }
    return $plan
}
