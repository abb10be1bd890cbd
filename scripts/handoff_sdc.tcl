proc setting {name} {
    if {![info exists ::env(HANDOFF_$name)]} {
        error "HANDOFF_$name is not set"
    }
    return $::env(HANDOFF_$name)
}

proc required {path} {
    if {![file isfile $path]} {
        error "$path does not exist"
    }
    return $path
}

set started [clock milliseconds]
set corner [setting CORNER]
if {$corner ni {ss tt ff}} {
    error "unknown corner $corner, expected ss, tt or ff"
}
set work [setting WORK]
file mkdir $work
set project [pwd]

# LIBRARIES
# The segment's own cells are LVT and RVT, as in sign-off. The clock gate held
# open by SE passes no rising edge in OpenSTA, because the condition on its
# falling arc disables the default arc, so the condition is dropped in a
# run-time copy of each SEQ library, as sign-off does.
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set tag [string toupper $corner]
set libraries {}
foreach vt {LVT RVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        lappend libraries [required [file join $nldm asap7sc7p5t_$name]]
    }
    set sequential [required [file join $nldm asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]]
    set stream [open $sequential r]
    set text [read $stream]
    close $stream
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "$sequential: the clock gate condition was not found"
    }
    set copy [file join $work [file tail $sequential]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend libraries $copy
}
lappend libraries [required [file join $nldm fakeregfile_128x64.lib]] \
                  [required [file join $project views row_driver_$corner.lib]] \
                  [required [setting TILE_LIBERTY]]
foreach library $libraries {
    read_liberty $library
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18} {
    error "the libraries' time unit is not 1 ps, which the SDC figures assume"
}

# DATABASE AND PARASITICS
# The SPEF is read again once the constraints are in, as sign-off does,
# because a search that an SDC starts keeps each net's reduced model.
read_db [required [setting DATABASE]]
set spef [required [setting SPEF]]

proc read_parasitics {spef} {
    set stream [open $spef r]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# RESOLVED SDC
# The project's SDC is read command by command and written back without its
# variables and sourced files. A sourced file outside the project is taken for
# the sign-off helper: it is read, nothing of it is written, and no written
# command may call it. Port delays given from at_mean_arrival keep their budget
# until the session is timed, and then take the reference register's clock
# arrival at this corner into the figure.
set written {}
set variables {}
set arrivals {}
set helpers {}

proc sdc_commands {path} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set found {}
    set pending ""
    foreach line $lines {
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend found $line
            continue
        }
        append pending $line \n
        if {[info complete $pending]} {
            lappend found [string trimright $pending \n]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "$path ends inside a command"
    }
    return $found
}

# The command's text with each variable written out, and the clock variable it expands.
proc expanded {command where} {
    set text ""
    set clock ""
    while {[regexp -indices {(\{\*\})?\$(\{)?(::)?([A-Za-z_]\w*)(\})?} $command match expand brace scope name]} {
        lassign $match first last
        append text [string range $command 0 [expr {$first - 1}]]
        set name [string range $command {*}$name]
        if {[dict exists $::arrivals $name] && [lindex $expand 0] >= 0} {
            if {$clock ne ""} {
                error "$where: two clock arrivals in one command"
            }
            set clock $name
            append text "-clock [lindex [dict get $::arrivals $name] 0]"
        } elseif {[dict exists $::variables $name] && [lindex $expand 0] < 0} {
            append text [dict get $::variables $name]
        } else {
            error "$where: [string range $command $first $last] is not set in the SDC itself"
        }
        set command [string range $command [expr {$last + 1}] end]
    }
    return [list $text$command $clock]
}

proc resolve {path} {
    set line 0
    foreach command [sdc_commands $path] {
        set where [string map [list $::project/ {}] $path]:[incr line]
        incr line [regexp -all \n $command]
        if {[regexp {^\s*(#.*)?$} $command]} {
            lappend ::written [list text $command]
            continue
        }
        if {[regexp {^source \[file join \[file dirname \[info script\]\] ([\w.]+)\]$} $command -> name]} {
            resolve [file join [file dirname $path] $name]
            continue
        }
        if {[regexp {^source (/\S+)$} $command -> helper]} {
            if {[string match $::project/* [file normalize $helper]]} {
                error "$where: a file of the project is sourced by its absolute path"
            }
            set before [info commands ::*]
            uplevel #0 [list source $helper]
            foreach name [info commands ::*] {
                if {$name ni $before} {
                    lappend ::helpers [string trimleft $name :]
                }
            }
            continue
        }
        if {[regexp {\m(source|read_\w+|open|exec|glob|proc|info|file)\M} $command -> word]} {
            error "$where: '$word' has no place in a self-contained SDC"
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock]} {
            set words [uplevel #0 [list at_mean_arrival $clock]]
            if {[dict size $words] != 2 || ![dict exists $words -reference_pin]} {
                error "$where: at_mean_arrival gave '$words', without a reference pin"
            }
            if {![dict size $::arrivals]} {
                lappend ::written [list reference]
            }
            dict set ::arrivals $name [list [dict get $words -clock] [dict get $words -reference_pin]]
            uplevel #0 [list set $name $words]
            continue
        }
        if {[regexp {^set (\w+) (.+)$} $command -> name value]} {
            dict set ::variables $name [lindex [expanded $value $where] 0]
            uplevel #0 $command
            continue
        }
        lassign [expanded $command $where] text clock
        foreach name $::helpers {
            if {[regexp {^\w+$} $name] && [regexp "\\m$name\\M" $text]} {
                error "$where: $name comes from the sign-off helper"
            }
        }
        uplevel #0 $command
        if {$clock eq ""} {
            lappend ::written [list text $text]
            continue
        }
        if {![regexp {^set_(input|output)_delay } $text -> direction]
            || [regexp -all {\s-(max|min)\s} $text] != 1
            || ![regexp {^(.*\s-(max|min)\s+)(\S+)(\s.*)$} $text -> before side budget after]
            || ![string is double -strict $budget]} {
            error "$where: expected a port delay with one -max or -min figure, for example 'set_input_delay {*}\$$clock -max 500 \$ports'"
        }
        lappend ::written [list delay $direction $clock $side $budget $before $after]
    }
}

# CONSTRAINTS
# Both kinds of SDC are timed as sign-off times them: propagated clocks,
# on-chip variation, recovery, removal and clock-gating checks.
set ::clock_tree_built 1
set sdc [required [setting SDC]]
if {[info exists ::env(HANDOFF_RESOLVED)]} {
    resolve [file normalize $sdc]
    if {![dict size $arrivals]} {
        error "$sdc asks for no mean clock arrival"
    }
} else {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# FIGURES
# An input delay from a reference pin adds the pin's clock arrival to the
# figure, and an output delay takes it away: the late arrival for -max, the
# early one for -min.
if {[info exists ::env(HANDOFF_RESOLVED)]} {
    set latency {}
    set references {}
    dict for {name arrival} $arrivals {
        lassign $arrival clock pin
        set label [get_full_name $pin]
        set clocks [lmap other [get_property $pin clocks] { get_name $other }]
        if {$clocks ne [list $clock]} {
            error "$label, the reference pin of $clock, is reached by '$clocks'"
        }
        foreach side {max min} {
            set time [get_property $pin arrival_${side}_rise]
            if {![string is double -strict $time]} {
                error "$label has no $side arrival"
            }
            dict set latency $name $side $time
        }
        lappend references [format "#   %-12s %-60s %10.4f %10.4f" $clock $label \
                                [dict get $latency $name max] [dict get $latency $name min]]
    }

    set header [format "# dsp_segment %s mode at the %s corner, resolved from %s sha256 %s with %s; written by scripts/handoff_sdc.tcl from %s" \
                    [setting MODE] $tag [file tail [setting DATABASE]] [lindex [exec sha256sum [setting DATABASE]] 0] \
                    [file tail $spef] [string map [list $project/ {}] [file normalize $sdc]]]
    set lines [list $header "# Times are in ps and loads in fF."]
    set blank 1
    foreach item $written {
        set kind [lindex $item 0]
        if {$kind eq "text"} {
            set text [lindex $item 1]
            if {[string trim $text] eq ""} {
                if {!$blank} {
                    lappend lines ""
                }
                set blank 1
                continue
            }
            lappend lines $text
        } elseif {$kind eq "reference"} {
            lappend lines \
                "# PORT REFERENCES" \
                "# The port budgets count from each clock's arrival at the register nearest its mean arrival. That arrival" \
                "# at this corner is part of every port delay below: added to an input's budget, taken from an output's," \
                "# the late arrival for -max and the early one for -min. The figures therefore hold for propagated clocks." \
                [format "#   %-12s %-60s %10s %10s" clock "reference pin" "late, ps" "early, ps"] \
                {*}$references \
                "set_propagated_clock \[all_clocks\]"
        } else {
            lassign $item kind direction name side budget before after
            set arrival [dict get $latency $name $side]
            set figure [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
            lappend lines [format "%s%.4f%s" $before $figure $after]
        }
        set blank 0
    }
    set stream [open [setting RESOLVED] w]
    puts $stream [string trimright [join $lines \n] \n]
    close $stream
}

# PORT SLACKS
# A port's pin slack is the worst of the paths that start or end at it.
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return inf
    }
    return [format %.4f $value]
}
set stream [open [setting SLACKS] w]
puts $stream [join [list worst setup [slack [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \t]
puts $stream [join [list worst hold [slack [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set pin [sta::get_port_pin $port]
    puts $stream [join [list port [get_full_name $port] $direction [slack [get_property $pin slack_max]] \
                            [slack [get_property $pin slack_min]]] \t]
}
close $stream
puts [format "TIME %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "SESSION END"
