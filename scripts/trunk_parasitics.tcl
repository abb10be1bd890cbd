proc setting {name} {
    if {![info exists ::env(TRUNK_$name)]} {
        error "TRUNK_$name is not set"
    }
    return $::env(TRUNK_$name)
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set step [setting STEP]

# TRUNK NETS
# The trunk is followed from the clk port through the entry, repeater, root
# and branch inverters to the tile taps, and from each tap to its tile's clk
# pin. The register taps and the delay chains behind them are left out.
proc trunk_nets {block} {
    set found {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]
            if {[regexp {^clock_(entry|root|trunk_repeater_\d+|branch_\d+_\d+(_repeater_\d+)?|tile_tap_\d+)$} $name]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Length of a net's routing on each layer, in dbu. A segment's shape extends
# half its width past either end point, so the width is taken off.
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            dict incr lengths [[$piece cget -layer] getName] [expr {$long - $short}]
        }
    }
    return $lengths
}

# SUPPLY SHAPES
proc supply_boxes {block} {
    set boxes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                lappend boxes [list $name $box]
            }
        }
    }
    return $boxes
}

proc box_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Shape count by net and layer pair, to show that an edit touched nothing else.
proc census {block} {
    set counts [dict create]
    foreach entry [supply_boxes $block] {
        lassign $entry name box
        dict incr counts "$name [join [box_layers $box] -]"
    }
    return $counts
}

# Centres of the M8 stripes of each net, in dbu.
proc m8_centres {block} {
    set centres [dict create VDD {} VSS {}]
    foreach entry [supply_boxes $block] {
        lassign $entry name box
        if {![$box isVia] && [box_layers $box] eq "M8"} {
            dict lappend centres $name [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [dict map {name values} $centres {lsort -integer $values}]
}

# pdngen centres the first strap of M8 pair k at the core's lower edge plus
# the offset plus k pitches, and the second one width and spacing above it.
proc expected_centres {block pitch} {
    set offset [dbu [setting M8_OFFSET]]
    set step [dbu [expr {[setting M8_WIDTH] + [setting M8_SPACING]}]]
    set half [expr {[dbu [setting M8_WIDTH]] / 2}]
    set core [$block getCoreArea]
    set first [expr {[$core yMin] + $offset}]
    set lower {}
    set upper {}
    for {set centre $first} {$centre + $step + $half <= [$core yMax]} {incr centre $pitch} {
        lappend lower $centre
        lappend upper [expr {$centre + $step}]
    }
    return [list $lower $upper]
}

proc check_pitch {block pitch label} {
    lassign [expected_centres $block $pitch] lower upper
    set centres [m8_centres $block]
    set first [expr {[lindex [dict get $centres VDD] 0] < [lindex [dict get $centres VSS] 0] ? "VDD" : "VSS"}]
    set second [expr {$first eq "VDD" ? "VSS" : "VDD"}]
    set failures 0
    foreach name [list $first $second] wanted [list $lower $upper] {
        set found [dict get $centres $name]
        if {$found ne $wanted} {
            incr failures
            puts "CHECK m8_${label}_$name FAIL [llength $found] stripes, [llength $wanted] expected at a pitch of [microns $pitch] um"
            foreach value $found expect $wanted {
                if {$value ne $expect} {
                    puts "  first difference: [microns $value] um against [microns $expect] um"
                    break
                }
            }
        } else {
            puts "CHECK m8_${label}_$name pass [llength $found] stripes from [microns [lindex $found 0]] to [microns [lindex $found end]] um"
        }
    }
    return $failures
}

# Vias to M8 whose centre lies on a removed stripe go with it.
proc on_stripes {box stripes} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach stripe $stripes {
        lassign $stripe low high
        if {$low <= $centre && $centre <= $high} {
            return 1
        }
    }
    return 0
}

if {$step eq "edit"} {
    read_db [setting ODB]
    set block [ord::get_db_block]
    set edit [setting EDIT]
    set before [census $block]
    set failures 0
    set removed [dict create]

    # EDIT
    if {$edit eq "pitch"} {
        set source_pitch [dbu [setting SOURCE_PITCH]]
        set pitch [dbu [setting PITCH]]
        if {$pitch % $source_pitch} {
            error "a pitch of [setting PITCH] um is no multiple of [setting SOURCE_PITCH] um"
        }
        incr failures [check_pitch $block $source_pitch input]
        set first [expr {[[$block getCoreArea] yMin] + [dbu [setting M8_OFFSET]]}]
        set step_up [dbu [expr {[setting M8_WIDTH] + [setting M8_SPACING]}]]
        set stripes {}
        foreach entry [supply_boxes $block] {
            lassign $entry name box
            if {[$box isVia] || [box_layers $box] ne "M8"} {
                continue
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set phase [expr {($centre - $first) % $pitch}]
            if {$phase != 0 && $phase != $step_up} {
                lappend stripes [list [$box yMin] [$box yMax]]
                dict incr removed "$name M8"
                odb::dbSBox_destroy $box
            }
        }
        foreach entry [supply_boxes $block] {
            lassign $entry name box
            if {[$box isVia] && "M8" in [box_layers $box] && [on_stripes $box $stripes]} {
                dict incr removed "$name [join [box_layers $box] -]"
                odb::dbSBox_destroy $box
            }
        }
        incr failures [check_pitch $block $pitch output]
    } elseif {$edit eq "strip"} {
        # Every supply wire and via on the listed layers goes.
        set layers [setting LAYERS]
        foreach entry [supply_boxes $block] {
            lassign $entry name box
            set touched 0
            foreach layer [box_layers $box] {
                if {$layer in $layers} {
                    set touched 1
                }
            }
            if {$touched} {
                dict incr removed "$name [join [box_layers $box] -]"
                odb::dbSBox_destroy $box
            }
        }
    } elseif {$edit eq "gap"} {
        # M8 stripes are cut over the columns given in um, and the vias to M8
        # inside a cut go with them. With a pitch set, the stripes on that
        # pitch are kept whole.
        set columns [lmap value [setting GAPS] {dbu $value}]
        set pitch [expr {[info exists ::env(TRUNK_PITCH)] ? [dbu [setting PITCH]] : 0}]
        set first [expr {[[$block getCoreArea] yMin] + [dbu [setting M8_OFFSET]]}]
        set step_up [dbu [expr {[setting M8_WIDTH] + [setting M8_SPACING]}]]
        set stripes {}
        foreach entry [supply_boxes $block] {
            lassign $entry name box
            if {[$box isVia] || [box_layers $box] ne "M8"} {
                continue
            }
            if {$pitch} {
                set phase [expr {(([$box yMin] + [$box yMax]) / 2 - $first) % $pitch}]
                if {$phase == 0 || $phase == $step_up} {
                    continue
                }
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            set pieces [list [list $x0 $x1]]
            foreach {low high} $columns {
                set kept {}
                foreach piece $pieces {
                    lassign $piece a b
                    if {$high <= $a || $b <= $low} {
                        lappend kept $piece
                        continue
                    }
                    if {$a < $low} {
                        lappend kept [list $a $low]
                    }
                    if {$high < $b} {
                        lappend kept [list $high $b]
                    }
                }
                set pieces $kept
            }
            if {$pieces eq [list [list $x0 $x1]]} {
                continue
            }
            set swire [$box getSWire]
            set layer [$box getTechLayer]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set type [$box getWireShapeType]
            lappend stripes [list $y0 $y1]
            odb::dbSBox_destroy $box
            dict incr removed "$name M8"
            foreach piece $pieces {
                lassign $piece a b
                odb::dbSBox_create $swire $layer $a $y0 $b $y1 $type
                dict incr removed "$name M8" -1
            }
        }
        foreach entry [supply_boxes $block] {
            lassign $entry name box
            if {![$box isVia] || "M8" ni [box_layers $box] || ![on_stripes $box $stripes]} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach {low high} $columns {
                if {$low <= $centre && $centre <= $high} {
                    dict incr removed "$name [join [box_layers $box] -]"
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
        puts "EDIT [llength $stripes] M8 stripes cut over [join [lmap value $columns {microns $value}] { to }] um"
    } else {
        error "TRUNK_EDIT is '$edit', expected pitch, strip or gap"
    }

    # EDIT CENSUS
    # Every shape count must change by exactly the shapes removed, and no other.
    set after [census $block]
    foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
        set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
        set gone [expr {[dict exists $removed $key] ? [dict get $removed $key] : 0}]
        if {$old - $new != $gone} {
            incr failures
            puts "CHECK census FAIL $key: $old before, $new after, $gone removed"
        } elseif {$gone} {
            puts "EDIT $key: $old before, $new after"
        }
    }
    if {$failures} {
        puts "EDIT END failures $failures"
        exit 1
    }
    write_db [setting OUT_ODB]
    puts "EDIT END failures 0"
    exit 0
}

if {$step eq "extract"} {
    read_db [setting ODB]
    set block [ord::get_db_block]

    # EXTRACTION
    # The platform's RC file is given in the standard cells' units, so one of
    # their libraries is read before it, as the flow's final report does.
    read_liberty [setting UNITS_LIBERTY]
    source [setting SET_RC]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting RULES]
    write_spef [setting SPEF]

    # TRUNK GEOMETRY
    set out [open [setting NETS] w]
    foreach net [trunk_nets $block] {
        set driver [$net getFirstOutput]
        set from [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set lengths [layer_lengths $net]
        set parts [lmap {layer length} $lengths {list $layer [microns $length]}]
        puts $out [join [list NET [$net getName] $from $loads {*}[join $parts]]]
    }
    close $out
    puts "EXTRACT END"
    exit 0
}

if {$step eq "timing"} {
    proc captured {script} {
        sta::redirect_string_begin
        set code [catch {uplevel 1 $script} message]
        set text [sta::redirect_string_end]
        if {$code} {
            error $message
        }
        return $text
    }

    # DESIGN
    foreach library [setting LIBERTY] {
        read_liberty $library
    }
    read_verilog [setting NETLIST]
    link_design dsp_segment
    set text [captured { read_spef [setting SPEF] }]
    set warnings [regexp -all -inline -line {^Warning.*$} $text]
    puts "FIGURE spef_warnings [llength $warnings]"
    foreach line [lrange $warnings 0 4] {
        puts "  $line"
    }

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc [setting SDC]
    set_propagated_clock [all_clocks]

    # ARRIVALS MIDWAY BETWEEN EARLY AND LATE
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach name [setting PINS] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name"
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk]} {
            error "[get_full_name $pin] has no arrival of clk"
        }
        set late [get_property $pin arrival_max_rise]
        puts [format "ARRIVAL %s %.2f %.2f" [get_full_name $pin] [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]] $late]
    }

    # SLACK
    puts [format "FIGURE setup_wns %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts [format "FIGURE hold_wns %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay max -format end -group_path_count 3
    puts "TIMING END"
    exit 0
}

error "TRUNK_STEP is '$step', expected edit, extract or timing"
