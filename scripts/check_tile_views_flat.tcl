proc setting {name} {
    if {![info exists ::env(TILE_VIEWS_$name)]} {
        error "TILE_VIEWS_$name is not set"
    }
    return $::env(TILE_VIEWS_$name)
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

# LIBRARIES
foreach library [setting LIBERTY] {
    read_liberty $library
}

# DESIGN
read_verilog [setting TILE_NETLIST]
read_verilog [setting SEGMENT_NETLIST]
link_design dsp_segment
set tiles [get_cells -filter "ref_name == dsp_tile"]
if {[llength $tiles] != [setting TILE_COUNT]} {
    error "dsp_segment holds [llength $tiles] dsp_tile instances, expected [setting TILE_COUNT]"
}
set warnings [regexp -all -inline -line {^Warning.*$} [captured { read_spef [setting SEGMENT_SPEF] }]]
foreach tile $tiles {
    lappend warnings {*}[regexp -all -inline -line {^Warning.*$} [captured { read_spef -path [get_full_name $tile] [setting TILE_SPEF] }]]
}
if {[llength $warnings] > [setting SPEF_WARNINGS]} {
    error "reading the SPEF gave [llength $warnings] warnings, first '[lindex $warnings 0]'"
}

# CONSTRAINTS
# The segment's SDC is read with its derates. Uncertainty is taken out, and so
# is CRPR: every boundary path shares its clock path with the capture only
# outside the tile, where the segment gives the same credit with the views, so
# the credit would show as a difference that the view can't carry.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
sta::set_crpr_enabled 0

# The views describe clocked arcs to clk alone. The reset's budget ignores
# clock latency and the clock crossings are bounded by maximum delays, so the
# reset's setup is timed as a clocked input and the crossings are left out.
unset_path_exceptions -setup -from [get_ports rst_n]
set_false_path -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks fabric_clk]

# BOUNDARY FIGURES
# A tile pin is hierarchical and has no arrival of its own, so each figure is
# taken at the leaf pins inside the tile that its net reaches: the loads of an
# input or clock pin, the driver of an output pin.
set names {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall \
           slack_max_rise slack_max_fall slack_min_rise slack_min_fall slew_max_rise slew_max_fall}
set ports {}
foreach line [split [string trim [read [open [setting PORTS]]]] \n] {
    lappend ports [lindex $line 0] [lindex $line 1]
}

# Arrivals are found on demand, so the search is run to its end first.
sta::worst_slack -max
sta::worst_slack -min

set out [open [setting TABLE] w]
set clock [get_clocks clk]
puts $out [join [list CLOCK clk [get_property $clock period]]]
foreach tile $tiles {
    set prefix [get_full_name $tile]/
    foreach {port direction} $ports {
        set pin [get_pins -quiet $prefix$port]
        if {$pin eq ""} {
            puts $out [join [list ABSENT [get_full_name $tile] $port]]
            continue
        }
        set leaves {}
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_hierarchical]} {
                continue
            }
            set name [get_full_name $other]
            if {![string equal -length [string length $prefix] $prefix $name]} {
                continue
            }
            set other_direction [get_property $other direction]
            if {($direction eq "output") == ($other_direction eq "output")} {
                lappend leaves $other
            }
        }
        $pins finish
        if {![llength $leaves]} {
            puts $out [join [list NOLEAF [get_full_name $tile] $port]]
            continue
        }
        foreach leaf $leaves {
            set values {}
            foreach name $names {
                lappend values [get_property $leaf $name]
            }
            puts $out [join [list LEAF [get_full_name $tile] $port [get_full_name $leaf] {*}$values]]
        }

        # Output load: the whole net's capacitance and the tile's own loads on it.
        if {$direction eq "output"} {
            set net [$pin net]
            set report [captured { report_net -digits 4 [get_full_name $net] }]
            if {![regexp {Total capacitance: [-\d.]+-([-\d.]+)} $report -> total]} {
                error "report_net [get_full_name $net] gave no total capacitance"
            }
            set inside 0.0
            foreach line [split $report \n] {
                if {[regexp {^ (\S+) input \(\S+\) [-\d.]+-([-\d.]+)$} $line -> load cap]
                    && [string equal -length [string length $prefix] $prefix $load]} {
                    set inside [expr {$inside + $cap}]
                }
            }
            puts $out [join [list LOAD [get_full_name $tile] $port $total $inside]]
        }
    }
}
close $out
puts [format "TIME %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "SESSION END"
