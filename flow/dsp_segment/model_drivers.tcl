foreach name {MODEL_LIBRARIES MODEL_WRAPPER MODEL_SDC MODEL_DRIVERS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# LIBRARIES AND WRAPPER
set stream [open $::env(MODEL_LIBRARIES) r]
foreach library [split [string trim [read $stream]] \n] {
    read_liberty $library
}
close $stream
read_verilog $::env(MODEL_WRAPPER)
link_design dsp_segment_wrapper

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# DRIVER DELAYS
# A port's own arrival is taken ahead of its driving cell, so the step to the
# model's pin is the driver's delay into the pin capacitance alone. Clock
# ports are listed too.
sta::worst_slack -max
set stream [open $::env(MODEL_DRIVERS) w]
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set load [get_pins segment/$name]
    foreach edge {rise fall} {
        foreach side {min max} {
            set start [get_property $pin arrival_${side}_$edge]
            set end [get_property $load arrival_${side}_$edge]
            if {[string match *INF* $start] || [string match *INF* $end]} {
                continue
            }
            puts $stream [list $name $edge $side [expr {$end - $start}]]
            incr count
        }
    }
}
close $stream
puts "$count driver delays"
