# SETTINGS AND RESULTS
proc setting {name} {
    if {![info exists ::env(FLAT_$name)]} {
        error "FLAT_$name is not set"
    }
    return $::env(FLAT_$name)
}

set failures 0

proc check {name value relation limit {unit ps}} {
    global failures
    set met [expr {$relation eq "<=" ? $value <= $limit : $value >= $limit}]
    if {!$met} {
        incr failures
    }
    puts [format "CHECK %-28s %10s %s %-8s %-5s %s" $name [number $value] $relation $limit $unit [expr {$met ? "pass" : "FAIL"}]]
}

proc figure {name value {unit ps}} {
    puts [format "FIGURE %-27s %10s %s" $name [number $value] $unit]
}

proc number {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    if {[string is double -strict $value]} {
        return [format %.1f $value]
    }
    return $value
}

# Output of a command as a string. Unlike with_output_to_variable, an error
# is raised again instead of being dropped.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    return $text
}

proc elapsed {step} {
    puts [format "TIME %-20s %6.0f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc missing {name reason} {
    global failures
    incr failures
    puts "CHECK $name FAIL $reason"
}

set started [clock milliseconds]
set level [setting LEVEL]
set checks [setting CHECKS]
set report_file [setting REPORT]

# LIBRARIES
foreach library [setting LIBERTY] {
    read_liberty $library
}
elapsed liberty

# NETLISTS
read_verilog [setting TILE_NETLIST]
if {$level eq "segment"} {
    read_verilog [setting SEGMENT_NETLIST]
    link_design dsp_segment
    set tiles [get_cells -filter "ref_name == dsp_tile"]
    set tile_count [setting TILE_COUNT]
    if {[llength $tiles] != $tile_count} {
        error "dsp_segment holds [llength $tiles] dsp_tile instances, expected $tile_count"
    }
} else {
    link_design dsp_tile
    set tiles {}
}
elapsed netlists

# PARASITICS
# ASAP7 has one RC set, so the same SPEF serves every corner. The tile's SPEF
# is read once for each instance, below its instance path.
set spef_files {}
if {$level eq "segment"} {
    lappend spef_files [list [setting SEGMENT_SPEF] ""]
    foreach tile $tiles {
        lappend spef_files [list [setting TILE_SPEF] [get_full_name $tile]]
    }
} else {
    lappend spef_files [list [setting TILE_SPEF] ""]
}
set spef_absent {}
set spef_warnings {}
foreach entry $spef_files {
    lassign $entry spef path
    if {$spef eq "" || ![file exists $spef]} {
        lappend spef_absent [expr {$spef eq "" ? "none given" : $spef}]
        continue
    }
    if {$path eq ""} {
        set text [captured { read_spef $spef }]
    } else {
        set text [captured { read_spef -path $path $spef }]
    }
    puts -nonewline $text
    lappend spef_warnings {*}[regexp -all -inline -line {^Warning.*$} $text]
}
elapsed parasitics

# CONSTRAINTS
# The SDC places its port budgets on the mean register arrival, which needs
# the propagated tree.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
# A tile alone gets the driver that its clk pin has in the segment.
if {$level eq "tile"} {
    set_driving_cell -lib_cell [setting CLOCK_DRIVER] -pin Y [get_ports clk]
}
elapsed constraints

# ANNOTATION
if {[llength $spef_absent]} {
    missing parasitics "SPEF not read: [join [lsort -unique $spef_absent] {, }]"
}
check spef_warnings [llength $spef_warnings] <= 0 lines

# A driver without loads (a clock tree's dummy load, an unused port) has no
# wire, so the extractor writes no net for it. It is counted apart.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> total]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set unannotated {}
    set unloaded 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
            continue
        }
        if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set loads -1
        if {$pin ne "NULL"} {
            set loads 0
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {$other ne $pin && ![$other is_hierarchical]} {
                    incr loads
                }
            }
            $connected finish
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    }
    if {$unloaded + [llength $unannotated] != $total} {
        missing unannotated_drivers "report_parasitic_annotation counted $total drivers and listed [expr {$unloaded + [llength $unannotated]}]"
    } else {
        check unannotated_drivers [llength $unannotated] <= 0 nets
    }
    figure drivers_without_load $unloaded ""
    check partially_annotated_drivers $partial <= 0 nets
    foreach name [lrange $unannotated 0 9] {
        puts "  unannotated: $name"
    }
} else {
    missing unannotated_drivers "report_parasitic_annotation gave no counts"
}
elapsed annotation

# SLACK AND PATHS
if {"timing" in $checks} {
    check setup_wns [sta::worst_slack -max] >= 0
    figure setup_tns [sta::total_negative_slack -max]
    check hold_wns [sta::worst_slack -min] >= 0
    figure hold_tns [sta::total_negative_slack -min]

    # The ports that the sign-off configuration lists as analog pass through
    # the segment untimed, so they are counted apart.
    set unconstrained [captured { check_setup -verbose -unconstrained_endpoints }]
    set analog 0
    set other {}
    foreach line [lrange [split [string trim $unconstrained] \n] 1 end] {
        set name [string trim $line]
        set is_analog 0
        foreach pattern [setting ANALOG_PORTS] {
            if {[string first / $name] < 0 && [string match $pattern $name]} {
                set is_analog 1
            }
        }
        if {$is_analog} {
            incr analog
        } else {
            lappend other $name
        }
    }
    if {[string trim $unconstrained] eq ""} {
        check unconstrained_endpoints 0 <= 0 pins
    } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]
              && $count == $analog + [llength $other]} {
        figure unconstrained_analog_ports $analog ""
        check unconstrained_endpoints [llength $other] <= 0 pins
        foreach name [lrange $other 0 9] {
            puts "  unconstrained: $name"
        }
    } else {
        missing unconstrained_endpoints "check_setup said: [lindex [split [string trim $unconstrained] \n] 0]"
    }

    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $report_file
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report_file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
    elapsed timing
}

# HOLD REPAIR LIST
# For the segment's hold ECO: every endpoint within the margin of a hold miss,
# named by the segment-level pin where a delay buffer can go. An endpoint
# inside a tile is repaired at the tile pin through which its data enters.
proc tile_of {name} {
    foreach tile $::tiles {
        set prefix [get_full_name $tile]/
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return $prefix
        }
    }
    return ""
}

proc entry_pin {path} {
    set points [lmap point [get_property $path points] {get_property $point pin}]
    set endpoint [lindex $points end]
    set prefix [tile_of [get_full_name $endpoint]]
    if {$prefix eq ""} {
        return [get_full_name $endpoint]
    }
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        if {[tile_of [get_full_name [lindex $points $index]]] ne $prefix} {
            break
        }
    }
    if {$index < 0} {
        return ""
    }
    set connected [[lindex $points $index] connected_pin_iterator]
    set found ""
    while {[$connected has_next]} {
        set other [$connected next]
        set name [get_full_name $other]
        if {[$other is_hierarchical] && [tile_of $name] eq $prefix && [string first / [string range $name [string length $prefix] end]] < 0} {
            set found $name
        }
    }
    $connected finish
    return $found
}

if {[info exists ::env(FLAT_HOLD_LIST)]} {
    set margin [setting HOLD_MARGIN]
    set repair [dict create]
    set inside 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [entry_pin $path]
        if {$pin eq ""} {
            incr inside
            puts "  inside a tile: [get_full_name [get_property $path endpoint]] [number $slack]"
            continue
        }
        if {![dict exists $repair $pin] || $slack < [dict get $repair $pin]} {
            dict set repair $pin $slack
        }
    }
    set out [open [setting HOLD_LIST] w]
    dict for {pin slack} $repair {
        puts $out "$pin $slack"
    }
    close $out
    figure hold_repair_pins [dict size $repair] ""
    figure hold_inside_tiles $inside ""
    elapsed hold_list
}

# CLOCK ARRIVALS
# Each register's latency is the midpoint of its early and late arrival, as
# sign-off takes it. The tiles' lockup latches are clocked at the tile pin on
# purpose, so they are left out of insertion and skew. Macro clock pins (the
# buffer SRAMs) are shown apart, since they are not flops.
proc arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set registers {}
    set lockups 0
    set macros {}
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} {
            error "[get_full_name $pin] has [dict size $corners] corners in a one-corner session"
        }
        set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
        set instance [$pin instance]
        if {[string match scan_lockup_* [get_name $instance]]} {
            incr lockups
        } elseif {![string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
            dict set macros $pin $latency
        } else {
            dict set registers $pin $latency
        }
    }
    return [list $registers $lockups $macros]
}

proc in_tile {name} {
    foreach tile $::tiles {
        set prefix [get_full_name $tile]/
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
    }
    return 0
}

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {"clock" in $checks} {
    set clocks [expr {$level eq "segment" ? {clk fabric_clk} : {clk}}]
    foreach clock $clocks {
        lassign [arrivals $clock] registers lockups macros
        if {![dict size $registers]} {
            missing ${clock}_insertion "$clock reaches no register with a propagated clock"
            continue
        }
        set values [dict values $registers]
        lassign [spread $values] earliest latest
        figure ${clock}_registers [llength $values] ""
        figure ${clock}_lockups_left_out $lockups ""
        figure ${clock}_earliest $earliest
        figure ${clock}_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {[setting JUDGE_INSERTION]} {
            check ${clock}_insertion $latest <= [setting INSERTION_LIMIT]
        } else {
            figure ${clock}_insertion $latest
        }
        check ${clock}_skew [expr {$latest - $earliest}] <= [setting SKEW_LIMIT]
        set outside {}
        set inside {}
        dict for {pin latency} $registers {
            if {[in_tile [get_full_name $pin]]} {
                lappend inside $latency
            } else {
                lappend outside $latency
            }
        }
        # The segment's own registers are clocked at the tiles' mean register arrival (R10).
        if {$clock eq "clk" && [llength $tiles]} {
            if {![llength $inside] || ![llength $outside]} {
                missing clk_register_offset "clk reaches no register inside or outside the tiles"
            } else {
                set tiles_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
                figure clk_tiles_mean $tiles_mean
                set offset 0.0
                foreach latency $outside {
                    set offset [expr {max($offset, abs($latency - $tiles_mean))}]
                }
                check clk_register_offset $offset <= [setting OFFSET_LIMIT]
            }
        }
        if {[llength $tiles] && [llength $outside]} {
            lassign [spread $outside] earliest latest
            figure ${clock}_outside_tiles [llength $outside] ""
            figure ${clock}_outside_tiles_earliest $earliest
            figure ${clock}_outside_tiles_latest $latest
        }
        if {[dict size $macros]} {
            lassign [spread [dict values $macros]] earliest latest
            figure ${clock}_macro_pins [dict size $macros] ""
            figure ${clock}_macro_earliest $earliest
            figure ${clock}_macro_latest $latest
        }
        if {$clock eq "clk"} {
            set clk_registers $registers
        }
    }
    elapsed arrivals
}

# CLOCK BUDGETS OF THE LEVELS
# The segment's share ends at each tile's clk pin, read at the cells that the
# pin drives inside the tile, and the tile's share runs from there to the
# tile's latest register.
proc tile_pin_arrival {tile} {
    set prefix [get_full_name $tile]/
    set port [sta::find_pin ${prefix}clk]
    if {$port eq "NULL"} {
        error "${prefix}clk not found"
    }
    set latest ""
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical] || ![$other is_load]
            || ![string equal -length [string length $prefix] $prefix [get_full_name $other]]} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [$other vertices] 0] rise 1]
        if {![dict exists $found clk]} {
            continue
        }
        set arrival [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
    $connected finish
    if {$latest eq ""} {
        error "${prefix}clk drives no clocked cell inside the tile"
    }
    return $latest
}

if {"clock" in $checks && [info exists clk_registers] && [llength $tiles]} {
    set pins_latest 0.0
    set share 0.0
    foreach tile $tiles {
        set arrival [tile_pin_arrival $tile]
        set pins_latest [expr {max($pins_latest, $arrival)}]
        set prefix [get_full_name $tile]/
        dict for {pin latency} $clk_registers {
            if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
                set share [expr {max($share, $latency - $arrival)}]
            }
        }
    }
    if {[setting JUDGE_INSERTION]} {
        check tile_clock_pins $pins_latest <= [setting TILE_PIN_LIMIT]
        check tile_clock_share $share <= [setting TILE_SHARE_LIMIT]
    } else {
        figure tile_clock_pins $pins_latest
        figure tile_clock_share $share
    }
    elapsed budgets
}

# CASCADE FLOPS
# A capture flop is the one scan flop whose D a casc_in pin reaches, a launch
# flop the one scan flop that drives a casc_out pin, found as in the tile's
# flow. In the segment the search starts at each tile's own pins and keeps to
# that tile, because the nets between tiles also reach the neighbour.
proc cascade_pins {owner direction} {
    set pattern [expr {$direction eq "in" ? {casc_in_*} : {casc_out_*}}]
    if {$owner eq ""} {
        set pins [get_ports $pattern]
    } else {
        set pins [get_pins [get_full_name $owner]/$pattern]
    }
    if {[llength $pins] != 65} {
        error "found [llength $pins] casc_${direction} pins on [expr {$owner eq "" ? "the tile" : [get_full_name $owner]}], expected 65"
    }
    return $pins
}

proc cascade_flop {owner pin direction} {
    set prefix [expr {$owner eq "" ? "" : "[get_full_name $owner]/"}]
    if {$direction eq "in"} {
        set found [get_fanout -from $pin -endpoints_only -flat]
        set wanted D
    } else {
        set found [get_fanin -to $pin -startpoints_only -flat]
        set wanted CLK
    }
    set flops {}
    foreach end $found {
        set instance [$end instance]
        if {$instance eq "NULL" || ![string equal -length [string length $prefix] $prefix [get_full_name $end]]} {
            continue
        }
        if {[string match SDF* [get_property $instance ref_name]] && [get_property $end lib_pin_name] eq $wanted} {
            lappend flops $instance
        }
    }
    if {[llength $flops] != 1} {
        error "[get_full_name $pin] reaches [llength $flops] cascade flops"
    }
    return [lindex $flops 0]
}

if {"clock" in $checks && [info exists clk_registers]} {
    set owners [expr {$level eq "segment" ? $tiles : {""}}]
    set all_cascade {}
    foreach owner $owners {
        set label [expr {$owner eq "" ? "tile" : [get_full_name $owner]}]
        set cascade {}
        set flops {}
        foreach direction {in out} {
            foreach pin [cascade_pins $owner $direction] {
                set flop [cascade_flop $owner $pin $direction]
                lappend flops $flop
                set clock_pin [$flop find_pin CLK]
                if {![dict exists $clk_registers $clock_pin]} {
                    error "[get_full_name $clock_pin] has no clk latency"
                }
                lappend cascade [dict get $clk_registers $clock_pin]
            }
        }
        if {[llength [lsort -unique $flops]] != 130} {
            error "$label has [llength [lsort -unique $flops]] distinct cascade flops, expected 130"
        }
        lassign [spread $cascade] low high
        figure "${label}_cascade" [format "%.1f..%.1f" $low $high]
        lappend all_cascade {*}$cascade
    }
    lassign [spread $all_cascade] low high
    figure cascade_flops [llength $all_cascade] ""
    figure cascade_earliest $low
    figure cascade_latest $high
    check cascade_window [expr {$high - $low}] <= [setting WINDOW_LIMIT]
    elapsed cascade
}

puts "SESSION END failures $failures"
exit [expr {$failures ? 1 : 0}]
