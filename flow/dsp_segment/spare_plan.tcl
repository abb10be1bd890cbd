source [file join $::env(PROJECT_ROOT) flow common spare_cells.tcl]

# Every control register lies within this distance (um, x plus y) of a
# complete group. A gate taken from a group 20 um away brings about 40 um of
# wire (7 fF) and 50 to 70 ps at SS into the path. In release 1.2.1 the paths
# into the register file, write port, register port and tile configuration had
# at least 161 ps of setup slack at SS, and those into the feeders' pointers
# and clock-gate enables 45 ps, where only a spare that takes the place of an
# existing gate fits at that distance.
set ::spare_reach 20.0

proc segment_register_base {name} {
    regsub -all {\[[0-9]+\]} $name {} base
    regsub {\$_.*$} $base {} base
    return $base
}

# CONTROL REGISTERS
# Registers of at most ten bits in each module, and the clock gates: the
# feeders' addresses, counts, pointers and state, each tile's configuration,
# and the register file's and write port's commands, addresses and flags.
# Lane queues, read and write data and the synchronizer banks are wider.
proc segment_control_registers {block prefix} {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string first $prefix $name] != 0 || [string match spare_* $name]} {
            continue
        }
        if {![string match SDF* $master] && ![string match ICG* $master]} {
            continue
        }
        dict lappend members [segment_register_base $name] $inst
    }
    set control {}
    dict for {base insts} $members {
        if {[string match *u_icg $base] || [llength $insts] <= 10} {
            lappend control {*}$insts
        }
    }
    return $control
}

# Regions as module prefixes, each with its group count. A tile row's feeder
# and configuration share two groups.
proc segment_spare_regions {} {
    set regions {}
    for {set row 0} {$row < 8} {incr row} {
        lappend regions "row$row" [list [list "u_feeder\[$row\]." "u_config\[$row\]."] 2]
    }
    lappend regions regfile [list u_register_file. 2] write_port [list u_write_port. 1] frontend [list u_register_frontend. 1]
    return $regions
}

proc segment_spare_plan {block} {
    set plan {}
    dict for {region spec} [segment_spare_regions] {
        lassign $spec prefixes count
        set points {}
        foreach prefix $prefixes {
            lappend points {*}[lmap inst [segment_control_registers $block $prefix] {spare_register_point $inst}]
        }
        set centres [spare_clusters $points $count]
        if {$count == 1} {
            lappend plan $region [lindex $centres 0]
        } else {
            set index 1
            foreach centre $centres {
                lappend plan "${region}_$index" $centre
                incr index
            }
        }
    }
    return $plan
}

proc segment_all_control_registers {block} {
    set control {}
    dict for {region spec} [segment_spare_regions] {
        foreach prefix [lindex $spec 0] {
            lappend control {*}[segment_control_registers $block $prefix]
        }
    }
    return $control
}
