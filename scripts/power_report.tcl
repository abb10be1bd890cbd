# Trial power of a placed or routed database at TT, for judging a change
# before routing. Sign-off's power item stays the figure of record.
#   POWER_ODB       database
#   POWER_SDC       mode constraints
#   POWER_SPEF      parasitics (optional; placement estimate otherwise)
#   POWER_ACTIVITY  activity written by sign-off's power item (optional)
#   POWER_LIBS      extra Liberty files, for macros (optional)
#   POWER_OUT       folder for the summary and the instance table
foreach name {POWER_ODB POWER_SDC POWER_OUT} {
    if {![info exists ::env($name)]} {
        error "set $name"
    }
}
file mkdir $::env(POWER_OUT)

# LIBRARIES
suppress_message STA 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
        read_liberty $lib
    }
}
if {[info exists ::env(POWER_LIBS)]} {
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
}

read_db $::env(POWER_ODB)
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ACTIVITY
# The activity file names pins with dots for hierarchy; names that the
# database no longer has (new buffers) keep the propagated activity.
set annotated 0
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    namespace eval ::so {}
    set lines {}
    set file [open $::env(POWER_ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
        }
    }
    close $file
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_input_port_activity $port {*}$::so::activity($name)
        }
    }
}

# INSTANCE TABLE
# Each instance is put in one class: clock tree buffers and gates, hold
# buffers, flops, macros, or the rest of the logic.
set clock_pins [dict create]
foreach db_inst [[ord::get_db_block] getInsts] {
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_pins [$db_inst getName] 1
        }
    }
}
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set classes [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
        set class macro
    } elseif {[string match ICG* $cell]} {
        set class clock_gate
    } elseif {[dict exists $clock_pins [$db_inst getName]] && [string match BUF* $cell]} {
        set class clock_buffer
    } elseif {[string match *DF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        set class flop
    } elseif {[regexp {(^|[./])hold[0-9]+$} $name]} {
        set class hold_buffer
    } elseif {[string match TAP* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} {
        continue
    } else {
        set class logic
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name $cell $class {*}$power] \t]
    set figures {0 0 0 0 0}
    if {[dict exists $classes $class]} {
        set figures [dict get $classes $class]
    }
    lassign $figures count internal switching leakage total
    lassign $power i s l t
    dict set classes $class [list [incr count] [expr {$internal + $i}] [expr {$switching + $s}] [expr {$leakage + $l}] [expr {$total + $t}]]
}
close $table

set summary [open $::env(POWER_OUT)/summary.txt w]
puts $summary "database    $::env(POWER_ODB)"
puts $summary "parasitics  $parasitics"
puts $summary "annotated   $annotated pins"
puts $summary [format "%-14s %7s %9s %9s %9s %9s" class cells internal switching leakage total]
set sum 0
dict for {class figures} $classes {
    lassign $figures count internal switching leakage total
    puts $summary [format "%-14s %7d %9.3f %9.3f %9.3f %9.3f" $class $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set sum [expr {$sum + $total}]
}
puts $summary [format "%-14s %7s %9s %9s %9s %9.3f mW" total "" "" "" "" [expr {$sum * 1e3}]]
close $summary
puts [read [open $::env(POWER_OUT)/summary.txt]]
