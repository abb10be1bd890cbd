# SETTINGS
proc setting {name} {
    if {![info exists ::env(WORST_$name)]} {
        error "WORST_$name is not set"
    }
    return $::env(WORST_$name)
}

proc name_of {object} {
    if {$object in {NULL {}}} {
        return -
    }
    return [get_full_name $object]
}

# The extractor writes '|' as its divider, while the names in the database
# keep '/', so the divider is switched for the read alone, as sign-off does.
proc read_parasitics {spef} {
    set stream [open $spef]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    if {$divider eq ""} {
        error "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

proc picoseconds {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

set started [clock milliseconds]
set spef [setting SPEF]

# LIBRARIES AND LAYOUT
# The kit's SIMPLE libraries warn of timing groups on output ports, which sign-off also hides.
suppress_message STA 1212
foreach library [setting LIBERTY] {
    read_liberty $library
}
read_db [setting ODB]

# PARASITICS
# The SDC places its port budgets on the mean register arrival, which needs
# the propagated tree on extracted wires.
read_parasitics $spef

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} [setting VARIABLES] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd [setting ROOT]
foreach sdc [setting SDC] {
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once the SDC has asked for a clock arrival, the timer keeps the reduced net
# models of that moment, which the later set_load does not reach. The SPEF is
# read again to refresh them.
read_parasitics $spef
puts [format "TIME %-12s %6.0f s" constraints [expr {([clock milliseconds] - $started) / 1000.0}]]

# WORST SLACK
foreach side {max min} {
    puts "WORST $side [picoseconds [sta::worst_slack_cmd $side]]"
}

# PATHS
# The report repeats the search with the same options, so its first blocks
# are the path ends listed here, in the same order.
set count [setting PATHS]
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        incr rank
        set role [expr {[$end is_path_delay] ? "${side}_delay" : [$end check_role]}]
        puts [join [list PATH $side $rank $role \
                        [picoseconds [$end slack]] [picoseconds [$end data_arrival_time]] [picoseconds [$end data_required_time]] \
                        [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]] \
                        [name_of [get_property $end startpoint_clock]] [name_of [get_property $end endpoint_clock]]] \t]
    }
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 6 -no_line_splits > $check.rpt
}
puts [format "TIME %-12s %6.0f s" paths [expr {([clock milliseconds] - $started) / 1000.0}]]

puts "SESSION END"
