# Fails unless every spare cell of the level is fixed and tied and unused,
# except the cells that a metal-only change of a release up to SPARE_RELEASE
# has used, and every control register lies within the level's reach of a
# group that still holds a free cell of every kind.
foreach name {SPARE_LEVEL SPARE_DB PROJECT_ROOT} {
    if {![info exists ::env($name)]} {
        error "spare check: set $name"
    }
}
set level $::env(SPARE_LEVEL)
if {$level ni {dsp_tile dsp_segment}} {
    error "spare check: unknown level $level"
}
source [file join $::env(PROJECT_ROOT) flow $level spare_plan.tcl]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED CELLS
# flow/LEVEL/spares_used.txt lists, one line a cell, the release whose change
# used it, the cell and what it does. The base design counts none of them.
set release [expr {[info exists ::env(SPARE_RELEASE)] ? $::env(SPARE_RELEASE) : ""}]
set used_file [file join $::env(PROJECT_ROOT) flow $level spares_used.txt]
set used {}
if {![file exists $used_file]} {
    error "spare check: $used_file does not exist"
}
set handle [open $used_file]
set number 0
while {[gets $handle text] >= 0} {
    incr number
    regsub {#.*$} $text "" text
    set words [regexp -all -inline {\S+} $text]
    if {![llength $words]} {
        continue
    }
    lassign $words cell_release cell
    if {![regexp {^[0-9]+(\.[0-9]+)*$} $cell_release] || $cell eq "" || [llength $words] < 3} {
        error "spare check: $used_file line $number is not 'release cell use'"
    }
    if {$release ne "" && [package vcompare $cell_release $release] <= 0} {
        dict set used $cell $cell_release
    }
}
close $handle

# EXPECTED GROUPS
if {$level eq "dsp_tile"} {
    set expected {}
    foreach slice {0 1} {
        for {set index 1} {$index <= $::spare_control_groups} {incr index} {
            lappend expected "s${slice}_$index"
        }
        lappend expected "s${slice}_cascade"
    }
    set control [concat [tile_control_registers $block 0] [tile_control_registers $block 1]]
} else {
    set expected {}
    dict for {region spec} [segment_spare_regions] {
        set count [lindex $spec 1]
        if {$count == 1} {
            lappend expected $region
        } else {
            for {set index 1} {$index <= $count} {incr index} {
                lappend expected "${region}_$index"
            }
        }
    }
    set control [segment_all_control_registers $block]
}
if {[llength $control] == 0} {
    error "spare check: no control registers found in $::env(SPARE_DB)"
}

# GROUPS
set problems {}
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set role ""
    foreach candidate [dict keys $::spare_roles] {
        if {[string match "*_$candidate" $name]} {
            set role $candidate
        }
    }
    if {$role eq ""} {
        lappend problems "$name has no known role"
        continue
    }
    set group [string range $name 6 end-[expr {[string length $role] + 1}]]
    dict set groups $group $role $inst
}

# A used cell must drive a load. Every other cell must be free, with its
# inputs on the group's tie-low net and its output open. A group serves a
# kind while its cell of that kind is free.
set area 0.0
set centres {}
set free_roles {}
set used_found {}
foreach group $expected {
    if {![dict exists $groups $group]} {
        lappend problems "group $group is missing"
        continue
    }
    set members [dict get $groups $group]
    set low [$block findNet "spare_${group}_low"]
    set xs 0.0
    set ys 0.0
    set complete 1
    set free {}
    foreach {role cell} $::spare_roles {
        if {![dict exists $members $role]} {
            lappend problems "spare_${group}_$role is missing"
            set complete 0
            continue
        }
        set inst [dict get $members $role]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getName] ne "$cell$::spare_flavour"} {
            lappend problems "$name is [$master getName], expected $cell$::spare_flavour"
            set complete 0
        }
        if {![$inst isFixed]} {
            lappend problems "$name is not fixed"
            set complete 0
        }
        set loaded 0
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || $low eq "NULL" || [$net getName] ne [$low getName]} {
                    set tied 0
                }
            } elseif {[$iterm isOutputSignal] && $role ni {tielo tiehi}} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
        }
        if {[dict exists $used $name]} {
            dict set used_found $name 1
            if {!$loaded} {
                lappend problems "$name is listed as used by release [dict get $used $name] but drives no load"
            }
        } else {
            if {!$tied} {
                lappend problems "$name has an input that is not tied to spare_${group}_low"
                set complete 0
            }
            if {$loaded} {
                lappend problems "$name has a load but is not listed as used"
                set complete 0
            }
            lappend free $role
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [spare_centre $inst] cx cy
        set xs [expr {$xs + $cx}]
        set ys [expr {$ys + $cy}]
    }
    if {$low eq "NULL"} {
        lappend problems "spare_${group}_low is missing"
        set complete 0
    } elseif {[dict exists $members tielo]} {
        set driver [[dict get $members tielo] findITerm L]
        if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [[$driver getNet] getName] ne [$low getName]} {
            lappend problems "spare_${group}_low is not driven by spare_${group}_tielo"
            set complete 0
        }
    }
    if {$complete} {
        set count [expr {[llength $::spare_roles] / 2}]
        lappend centres [list $group [expr {$xs / $count}] [expr {$ys / $count}]]
        dict set free_roles $group $free
    }
}
foreach group [dict keys $groups] {
    if {$group ni $expected} {
        lappend problems "group $group is not in the plan"
    }
}
foreach name [dict keys $used] {
    if {![dict exists $used_found $name]} {
        lappend problems "$name is listed as used but is no spare cell of a planned group"
    }
}

# REACH
# Each kind counts on its own: the distance of a register is the largest,
# over the kinds, of the distance to the nearest group with that kind free.
set worst 0.0
set worst_name ""
set worst_role ""
set kinds [lmap {role cell} $::spare_roles {expr {$role in {tielo tiehi} ? [continue] : $role}}]
foreach inst $control {
    lassign [spare_centre $inst] rx ry
    foreach role $kinds {
        set nearest ""
        foreach centre $centres {
            lassign $centre group gx gy
            if {$role ni [dict get $free_roles $group]} {
                continue
            }
            set distance [expr {(abs($rx - $gx) + abs($ry - $gy)) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} {
            lappend problems "no group holds a free $role"
            set kinds [lsearch -all -inline -not -exact $kinds $role]
            continue
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
            set worst_role $role
        }
    }
}
if {[llength $centres] == 0} {
    lappend problems "no complete spare group"
} elseif {$worst > $::spare_reach} {
    lappend problems [format "control register %s lies %.1f um from the nearest group with a free %s, limit %.1f um" $worst_name $worst $worst_role $::spare_reach]
}

set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "Spare groups: %d complete of %d planned, %.2f um2 (%.2f%% of %.1f um2 of standard cells)" \
    [llength $centres] [llength $expected] $area [expr {100.0 * $area / $cells}] $cells]
puts "Used cells (releases up to [expr {$release eq "" ? "none" : $release}]): [llength [dict keys $used]]"
foreach name [lsort [dict keys $used]] {
    puts "  $name (release [dict get $used $name])"
}
puts [format "Control registers: %d, farthest %.1f um from a group with a free %s (%s), limit %.1f um" \
    [llength $control] $worst [expr {$worst_role eq "" ? "cell" : $worst_role}] $worst_name $::spare_reach]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    error "spare check: [llength $problems] problems"
}
puts "SPARE CHECK PASS"
