source [file join $::env(TILE_FLOW) corner_session.tcl]
source [file join $::env(TILE_FLOW) cascade_flops.tcl]

foreach name {TILE_STAGE TILE_CORNER} {
    if {![info exists ::env($name)]} {
        error "set $name, for example TILE_STAGE=4_cts TILE_CORNER=ss"
    }
}
set stage $::env(TILE_STAGE)
set corner $::env(TILE_CORNER)
if {[string index $stage 0] < 4} {
    error "$stage has no clock tree"
}
tile_load_corner $corner $stage
# In the segment, clk is driven by a BUFx24 tile tap, not by the SDC's port driver.
set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports clk]

# LATENCIES
# Each register's latency is the midpoint of its early and late arrival, as
# sign-off measures it. The tile's own lockup latches are clocked at the pin
# on purpose and are left out of insertion and skew.
lassign [::clock_arrival::measure clk] clock_name pins means
if {![dict size $pins]} {
    error "clk reaches no register with a propagated clock"
}
set latency {}
dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {[string match scan_lockup_* $name]} {
        continue
    }
    if {[dict size $corners] != 1} {
        error "$name has [dict size $corners] corners in a one-corner session"
    }
    dict set latency $name [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set values [dict values $latency]
set insertion [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# CASCADE FLOPS
set cascade {}
foreach direction {INPUT OUTPUT} {
    foreach pair [cascade_flops $direction] {
        # The database escapes brackets in names, the timer does not.
        set name "[string map {\\ {}} [[lindex $pair 1] getName]]/CLK"
        if {![dict exists $latency $name]} {
            error "$name has no clock latency"
        }
        lappend cascade [dict get $latency $name]
    }
}
if {[llength $cascade] != 130} {
    error "found [llength $cascade] cascade flops, expected 130"
}
set window_low [tcl::mathfunc::min {*}$cascade]
set window_high [tcl::mathfunc::max {*}$cascade]

set report_file [file join $::env(REPORTS_DIR) clock_${stage}_$corner.rpt]
set out [open $report_file w]
foreach line [list \
    "stage                      $stage" \
    "corner                     $corner" \
    "registers                  [llength $values]" \
    [format "insertion, latest         %7.1f ps" $insertion] \
    [format "insertion, earliest       %7.1f ps" $earliest] \
    [format "insertion, mean           %7.1f ps" $mean] \
    [format "skew                      %7.1f ps" [expr {$insertion - $earliest}]] \
    [format "cascade flops, earliest   %7.1f ps" $window_low] \
    [format "cascade flops, latest     %7.1f ps" $window_high] \
    [format "cascade window            %7.1f ps" [expr {$window_high - $window_low}]] \
    [format "setup WNS                 %7.1f ps" [sta::worst_slack -max]] \
    [format "hold WNS                  %7.1f ps" [sta::worst_slack -min]]] {
    puts $out $line
    puts $line
}
close $out
