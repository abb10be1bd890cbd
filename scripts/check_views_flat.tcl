proc setting {name} {
    if {![info exists ::env(VIEWS_$name)]} {
        error "VIEWS_$name is not set"
    }
    return $::env(VIEWS_$name)
}

proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    return $text
}

set started [clock milliseconds]
set side [setting SIDE]

# LIBRARIES
# The model side reads the early model for the earliest arrivals and the hold
# checks, and the late model for the latest arrivals and the setup checks.
foreach library [setting LIBERTY] {
    read_liberty $library
}
if {$side ne "flat"} {
    read_liberty -max [setting LATE]
    read_liberty -min [setting EARLY]
    if {[llength [get_lib_cells */dsp_segment]] != 2} {
        error "expected the dsp_segment cell in an early and a late library"
    }
}

# DESIGN
# The flat side is the routed segment with its tiles' netlists, each tile's
# SPEF read below its instance path. The model side is one instance of the
# segment's Liberty cell inside a wrapper with the same ports.
if {$side eq "flat"} {
    read_verilog [setting TILE_NETLIST]
    read_verilog [setting SEGMENT_NETLIST]
    link_design dsp_segment
    set tiles [get_cells -filter "ref_name == dsp_tile"]
    if {[llength $tiles] != 8} {
        error "dsp_segment holds [llength $tiles] dsp_tile instances, expected 8"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} [captured { read_spef [setting SEGMENT_SPEF] }]]
    foreach tile $tiles {
        lappend warnings {*}[regexp -all -inline -line {^Warning.*$} [captured { read_spef -path [get_full_name $tile] [setting TILE_SPEF] }]]
    }
    if {[llength $warnings] > [setting SPEF_WARNINGS]} {
        error "reading the SPEF gave [llength $warnings] warnings, first '[lindex $warnings 0]'"
    }
} else {
    read_verilog [setting WRAPPER]
    link_design dsp_segment_view
}

# CONSTRAINTS
# The functional SDC is read as sign-off reads it, with the input drivers and
# output loads that set the operating point. The models are written without
# derates or uncertainty, so both are taken out again on either side.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

# The reset budgets are maximum delays that ignore clock latency, which no arc
# can carry, so both sides time the resets' setup as clocked inputs instead.
unset_path_exceptions -setup -from [get_ports {rst_n fabric_rst_n}]

# ARRIVALS AND SLACKS
# Pin properties give, for each port and edge, the worst arrival and slack of
# the paths through it. The driver turns them into arcs. The search runs
# first, because the first port queried before it gave no arrival.
sta::worst_slack -max
sta::worst_slack -min
set out [open [setting TABLE] w]
foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    puts $out [join [list CLOCK [get_name $clock] [get_full_name $source] [get_property $clock period] \
                   [get_property $source arrival_max_rise] [get_property $source arrival_min_rise]]]
}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $pin $name]
    }
    # An input that reaches no endpoint gets a slack without a check, and a
    # constant output no arrival, so the endpoints and drivers are listed.
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
        set note -
    } elseif {[get_property $port direction] eq "input"} {
        set note [llength [get_fanout -from $port -endpoints_only -flat]]:[sta::pin_sim_logic_value $pin]
    } else {
        set drivers {}
        foreach other [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $other direction] eq "output"} {
                lappend drivers [get_property [$other instance] ref_name]
            }
        }
        set note [expr {[llength $drivers] ? [join [lsort -unique $drivers] ,] : "-"}]
    }
    puts $out [join [list PORT $name [get_property $port direction] {*}$values $note]]
}
close $out
puts [format "TIME %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "SESSION END"
