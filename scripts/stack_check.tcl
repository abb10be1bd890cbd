proc setting {name} {
    if {![info exists ::env(STACK_$name)]} {
        error "STACK_$name is not set"
    }
    return $::env(STACK_$name)
}

set failures 0

proc check {name value relation limit {unit ps}} {
    global failures
    set met [expr {$relation eq "<=" ? $value <= $limit : $value >= $limit}]
    if {!$met} {
        incr failures
    }
    puts [format "CHECK %-24s %10.1f %s %-6s %-5s %s" $name $value $relation $limit $unit [expr {$met ? "pass" : "FAIL"}]]
}

proc missing {name reason} {
    global failures
    incr failures
    puts "CHECK $name FAIL $reason"
}

# DESIGN
# The early model serves the earliest arrivals and the hold checks, the late
# one the latest arrivals and the setup checks.
read_liberty -max [setting LATE]
read_liberty -min [setting EARLY]
if {[llength [get_lib_cells */dsp_segment]] != 2} {
    error "expected the dsp_segment cell in an early and a late library"
}
read_verilog [setting NETLIST]
link_design dsp_segment_stack
if {[llength [get_cells {lower upper}]] != 2} {
    error "the stack netlist lacks the lower or upper segment"
}

# CLOCK
# Both clk pins hang on one net without wire, as in an abutted column. The
# clock is propagated because under an ideal clock the timer takes each
# view's clock tree path back out of its arcs, which credited the cascade
# with the spread between the earliest and latest tile flop.
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CASCADE
# Each casc_in pin of the upper segment is an endpoint of exactly one path,
# from the matching casc_out pin of the lower one.
set endpoints [get_pins {upper/casc_in_data[*] upper/casc_in_valid}]
set launches [get_pins {lower/casc_out_data[*] lower/casc_out_valid}]
if {[llength $endpoints] != 65 || [llength $launches] != 65} {
    error "found [llength $launches] casc_out and [llength $endpoints] casc_in pins, expected 65 each"
}

set worst {max {} min {}}
set untimed {max {} min {}}
foreach pin $endpoints {
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            dict lappend untimed $side [get_full_name $pin]
            continue
        }
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack [get_full_name $pin]]
        }
    }
}

foreach side {max min} name {cascade_setup cascade_hold} {
    set count [llength [dict get $untimed $side]]
    if {$count} {
        missing ${name}_wns "$count casc_in pins have no [expr {$side eq "max" ? "setup" : "hold"}] check, first [lindex [dict get $untimed $side] 0]"
        continue
    }
    lassign [dict get $worst $side] slack pin
    check ${name}_wns $slack >= 0
    puts "FIGURE ${name}_endpoint $pin"
}

report_checks -path_delay max -through $launches -to $endpoints -format full_clock_expanded -digits 1
report_checks -path_delay min -through $launches -to $endpoints -format full_clock_expanded -digits 1

puts "SESSION END failures $failures"
exit [expr {$failures ? 1 : 0}]
