# SPARE CELL GROUPS
# Each group holds one cell of every role below, fixed on legal sites around
# its target. Every input, the flop's clock and scan pins included, is tied
# low by the group's own tie cell, and outputs are left open, so that a later
# metal-only change can use any cell of the group. The flop is an SDFHx1 like
# the design's own, and stays off the scan chains.
set ::spare_roles {
    inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4
    nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    xor2 XOR2x1 xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1
    aoi22 AOI22x1 oai22 OAI22x1 mux2 AO22x1 flop SDFHx1
    tielo TIELOx1 tiehi TIEHIx1
}
set ::spare_flavour _ASAP7_75t_L

proc spare_master {role} {
    set master [[ord::get_db] findMaster "[dict get $::spare_roles $role]$::spare_flavour"]
    if {$master eq "NULL"} {
        error "spare cells: no master for role $role"
    }
    return $master
}

# Rows keyed by their lower edge, and the x intervals that fixed cells, macros
# and hard blockages take in each.
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [dict create xMin [$box xMin] xMax [$box xMax] yMax [$box yMax] \
            origin [lindex [$row getOrigin] 0] site [[$row getSite] getWidth] orient [$row getOrient]]
    }
    return $rows
}

proc spare_take {rows takenVar x0 y0 x1 y1} {
    upvar $takenVar taken
    dict for {y row} $rows {
        if {$y < $y1 && [dict get $row yMax] > $y0} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
}

proc spare_occupancy {block rows} {
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        spare_take $rows taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        spare_take $rows taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $taken
}

# Nearest free site-grid x to target in one row, or "" when no gap fits.
proc spare_row_slot {row intervals width target} {
    set origin [dict get $row origin]
    set site [dict get $row site]
    set low [dict get $row xMin]
    set best ""
    set gaps [lsort -integer -index 0 $intervals]
    lappend gaps [list [dict get $row xMax] [dict get $row xMax]]
    foreach gap $gaps {
        lassign $gap taken_low taken_high
        if {$taken_low - $low >= $width} {
            set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($taken_low - $width - $origin) / $site) * $site}]
            if {$first <= $last} {
                set x [expr {$origin + round(double($target - $origin) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                if {$best eq "" || abs($x - $target) < abs($best - $target)} {
                    set best $x
                }
            }
        }
        set low [expr {max($low, $taken_high)}]
    }
    return $best
}

proc spare_place {rows takenVar inst tx ty} {
    upvar $takenVar taken
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [lsort -integer [dict keys $rows]] {
        set dy [expr {abs($y - $ty)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [spare_row_slot [dict get $rows $y] $intervals $width [expr {$tx - $width / 2}]]
        if {$x eq ""} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
        }
    }
    if {$best eq ""} {
        error "spare cells: no free site for [$inst getName]"
    }
    lassign $best cost x y
    $inst setOrient [dict get $rows $y orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}

# Creates group name around (tx, ty) in dbu and returns its cells.
proc spare_group_create {block rows takenVar name tx ty} {
    upvar $takenVar taken
    set low [odb::dbNet_create $block "spare_${name}_low"]
    set high [odb::dbNet_create $block "spare_${name}_high"]
    set cells {}
    foreach {role cell} $::spare_roles {
        set inst [odb::dbInst_create $block [spare_master $role] "spare_${name}_${role}"]
        if {$inst eq "NULL"} {
            error "spare cells: spare_${name}_${role} exists already"
        }
        spare_place $rows taken $inst $tx $ty
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            } elseif {[$iterm isOutputSignal] && $role eq "tielo"} {
                $iterm connect $low
            } elseif {[$iterm isOutputSignal] && $role eq "tiehi"} {
                $iterm connect $high
            }
        }
        lappend cells $inst
    }
    return $cells
}

# Run after global_connect, which skips dont-touch cells and so would leave
# their supply pins open. A dont-touch flop stops the clock tree builder
# (ODB-0370), so the flops are left free and only their fixed places protect
# them.
proc spare_protect {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $count
}

# Lloyd's k-means on points {x y}, seeded by equal steps through the points in
# order of x and then y, so that runs repeat.
proc spare_clusters {points count} {
    set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
    set total [llength $sorted]
    if {$total < $count} {
        error "spare cells: $total registers for $count groups"
    }
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * $total / $count)}]]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $sorted {
            lassign $point px py
            set nearest 0
            set distance ""
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set d [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $sums $nearest] sx sy sn
            lset sums $nearest [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$sn + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy sn
            lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $centre}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }

    # What counts is the farthest register from its group, so each centre then
    # moves to the point that minimizes its cluster's largest x-plus-y distance:
    # the middle of the cluster's ranges of x + y and x - y.
    for {set pass 0} {$pass < 30} {incr pass} {
        set ranges [lrepeat $count {}]
        foreach point $sorted {
            lassign $point px py
            set nearest 0
            set distance ""
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set d [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                    set nearest $index
                }
                incr index
            }
            set u [expr {$px + $py}]
            set v [expr {$px - $py}]
            set range [lindex $ranges $nearest]
            if {$range eq ""} {
                lset ranges $nearest [list $u $u $v $v]
            } else {
                lassign $range u0 u1 v0 v1
                lset ranges $nearest [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
            }
        }
        set moved {}
        foreach range $ranges centre $centres {
            if {$range eq ""} {
                lappend moved $centre
                continue
            }
            lassign $range u0 u1 v0 v1
            set u [expr {($u0 + $u1) / 2.0}]
            set v [expr {($v0 + $v1) / 2.0}]
            lappend moved [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The point that a register will hold after the clock tree step. The tree
# builder moves each clock gate to the centre of the registers that it
# gates, so a gate counts there rather than where global placement put it.
proc spare_register_point {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [spare_centre $inst]
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getInst] eq $inst} {
                continue
            }
            lassign [spare_centre [$sink getInst]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return [spare_centre $inst]
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
