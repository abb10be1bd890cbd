foreach name {SEGMENT_STAGE SEGMENT_VIEWS SEGMENT_RESULTS} {
    if {![info exists ::env($name)]} {
        error "set $name, for example SEGMENT_STAGE=6_final SEGMENT_VIEWS=build/dsp_segment/views SEGMENT_RESULTS=build/dsp_segment/results/asap7/dsp_segment/base"
    }
}
set stage $::env(SEGMENT_STAGE)
set views $::env(SEGMENT_VIEWS)
set results $::env(SEGMENT_RESULTS)
set flow [file normalize [file dirname [info script]]]
set project [file dirname [file dirname $flow]]
file mkdir $views

# The Liberty models come from OpenSTA, one session per corner, which times
# the segment flat with every tile's netlist and SPEF. The views that do not
# depend on the corner come from OpenROAD on the routed database, in one
# session that runs after the three corners.
if {![namespace exists ::ord]} {
    foreach name {SEGMENT_CORNER SEGMENT_TILE_RESULTS SEGMENT_VIEW_WORK FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "set $name for the timing session of one corner"
        }
    }
    set corner $::env(SEGMENT_CORNER)
    if {$corner ni {ss tt ff}} {
        error "unknown corner $corner, expected ss, tt or ff"
    }
    if {![string match 6_* $stage]} {
        error "the Liberty models need the extracted SPEF of the segment and its tiles, which only stage 6 has"
    }
    set work [file join $::env(SEGMENT_VIEW_WORK) $corner]
    file mkdir $work
    set started [clock milliseconds]

    proc elapsed {step} {
        puts [format "TIME %-12s %6.0f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
    }

    proc required {path} {
        if {![file exists $path]} {
            error "$path does not exist"
        }
        return $path
    }

    # Output of a command as a string, raising its error again.
    proc captured {script} {
        sta::redirect_string_begin
        set code [catch {uplevel 1 $script} message]
        set text [sta::redirect_string_end]
        if {$code} {
            error $message
        }
        return $text
    }

    # The flow writes netlists whose names keep the slash of the synthesized
    # hierarchy (u_slice[0].u_dsp_slice/_0000_). Under '*DIVIDER /' the reader
    # would take that slash for a level, so such a SPEF is read from a copy
    # whose divider is '|'.
    proc readable_spef {spef work role} {
        set stream [open $spef r]
        set text [read $stream]
        close $stream
        set head [string range $text 0 [string first "*D_NET" $text]]
        if {![regexp -line {^\*\d+ \S*[^\\\s]/} $head]} {
            return $spef
        }
        set copy [file join $work ${role}_[file tail $spef]]
        set stream [open $copy w]
        puts -nonewline $stream [string map {"*DIVIDER /" "*DIVIDER |"} $text]
        close $stream
        return $copy
    }

    # LIBRARIES
    # The clock gate held open by SE passes no rising edge in OpenSTA, because
    # the condition on its falling arc disables the default arc. The condition
    # is dropped in a run-time copy of each SEQ library, as sign-off does.
    set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set tag [string toupper $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            lappend libraries [required [file join $nldm asap7sc7p5t_$name]]
        }
        set sequential [required [file join $nldm asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]]
        set stream [open $sequential r]
        set text [read $stream]
        close $stream
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} {
            error "$sequential: the clock gate condition was not found"
        }
        set copy [file join $work [file tail $sequential]]
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        lappend libraries $copy
    }
    # The buffer SRAM has a typical view only, which serves every corner.
    lappend libraries [required [file join $nldm fakeregfile_128x64.lib]] \
                      [required [file join $project views row_driver_$corner.lib]]
    foreach library $libraries {
        read_liberty $library
    }
    elapsed liberty

    # NETLISTS
    read_verilog [required [file join $::env(SEGMENT_TILE_RESULTS) 6_final.v]]
    read_verilog [required [file join $results $stage.v]]
    link_design dsp_segment
    set tiles [get_cells -filter "ref_name == dsp_tile"]
    if {[llength $tiles] != 8} {
        error "dsp_segment holds [llength $tiles] dsp_tile instances, expected 8"
    }
    elapsed netlists

    # PARASITICS
    # ASAP7 has one RC set, so one SPEF serves every corner. The tile's SPEF is
    # read once for each instance, below its instance path.
    set segment_spef [readable_spef [required [file join $results $stage.spef]] $work segment]
    set tile_spef [readable_spef [required [file join $::env(SEGMENT_TILE_RESULTS) 6_final.spef]] $work tile]
    set warnings [regexp -all -inline -line {^Warning.*$} [captured { read_spef $segment_spef }]]
    foreach tile $tiles {
        lappend warnings {*}[regexp -all -inline -line {^Warning.*$} [captured { read_spef -path [get_full_name $tile] $tile_spef }]]
    }
    if {[llength $warnings]} {
        error "reading the SPEF gave [llength $warnings] warnings, first '[lindex $warnings 0]'"
    }
    elapsed parasitics

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc [required [file join $flow dsp_segment_func.sdc]]
    set_propagated_clock [all_clocks]

    # The models carry neither derates nor uncertainty, which the chip applies.
    unset_timing_derate
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }

    # The reset budgets are maximum delays that ignore clock latency, which no
    # arc can carry, so the resets are modelled as inputs clocked like the
    # synchronizers that take them.
    unset_path_exceptions -setup -from [get_ports {rst_n fabric_rst_n}]

    # The ports keep the SDC's driving cells, so that the segment is timed from
    # real edges. From ideal edges its clock tree ran about 10 ps fast at SS
    # and an input's first gate up to 12 ps fast. Each driver's delay is read
    # at the pins that its port drives and taken back out of every arc, so the
    # arcs start at the pins and the chip adds its own drivers.
    proc leaf_loads {port} {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
            if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        return $loads
    }

    # CLOCK PINS
    # The clock driver comes out as a negative source latency, which leaves
    # the chip only its own tree up to the segment's clock pins.
    sta::worst_slack -max
    set clock_driver {}
    foreach clock [all_clocks] {
        set port [lindex [get_property $clock sources] 0]
        set loads [leaf_loads $port]
        if {![llength $loads]} {
            error "[get_full_name $port] drives no pin"
        }
        foreach edge {rise fall} {
            foreach side {min max} {
                set delay [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_${side}_$edge}]]
                set delay [expr {$delay - [sta::time_sta_ui [$clock time $edge]]}]
                set_clock_latency -source -$edge -$side [expr {-$delay}] $clock
                dict set clock_driver [get_name $clock] $edge $side $delay
                puts [format "clock pin %s %s %s: driver %.1f ps" [get_name $clock] $edge $side $delay]
            }
        }
    }

    # DATA PINS
    # The source latency does not reach the input checks, which run to the
    # capture clock's tree, so the clock driver is taken out of them below
    # together with the data pin's own driver.
    sta::worst_slack -max
    set data_driver {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]]} {
            continue
        }
        set pin [sta::get_port_pin $port]
        set loads [leaf_loads $port]
        foreach edge {rise fall} {
            foreach side {min max} {
                set start [get_property $pin arrival_${side}_$edge]
                set ends [lmap load $loads {get_property $load arrival_${side}_$edge}]
                set ends [lsearch -all -inline -not -regexp $ends {INF}]
                if {[llength $ends] && ![string match *INF* $start]} {
                    dict set data_driver $name $edge $side [expr {[tcl::mathfunc::min {*}$ends] - $start}]
                }
            }
        }
    }
    elapsed constraints

    # TIMING MODEL
    # write_timing_model gives the input checks right: setup from the latest
    # data and earliest capture, hold from the earliest data and latest
    # capture. Its clock-to-output tables come from the latest arrival only,
    # moved along the load axis by the output driver's own table, so they are
    # rewritten below.
    set model [file join $work dsp_segment_$corner.lib]
    write_timing_model -library_name dsp_segment_$corner $model
    elapsed timing_model

    set stream [open $model r]
    set lines [split [read $stream] \n]
    close $stream
    set capacitance {}
    set loads {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*capacitance : ([-\d.]+);} $line -> value] && $pin ne "" && ![dict exists $capacitance $pin]} {
            dict set capacitance $pin $value
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
            lappend loads {*}[lmap value [split $values ,] {string trim $value}]
        }
    }
    set loads [lsort -real -unique $loads]

    # CLOCK-TO-OUTPUT ARRIVALS
    # Each output is timed flat at every load of the table axis, less the pin
    # capacitance that the model adds to the load, for the earliest and the
    # latest arrival from each clock edge.
    proc output_arrivals {} {
        sta::worst_slack -max
        set found {}
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach edge {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
                            continue
                        }
                        set launch [expr {$mark eq "^" ? "rise" : "fall"}]
                        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]]
                        set key [list $clock $launch $edge $side]
                        if {[dict exists $found $name $key]} {
                            set other [dict get $found $name $key]
                            set time [expr {$side eq "max" ? max($time, $other) : min($time, $other)}]
                        }
                        dict set found $name $key $time
                    }
                    $paths finish
                }
            }
        }
        return $found
    }

    set arrivals {}
    foreach load $loads {
        foreach port [all_outputs] {
            set name [get_full_name $port]
            if {![dict exists $capacitance $name]} {
                error "$model has no capacitance for $name"
            }
            set_load [expr {max(0.0, $load - [dict get $capacitance $name])}] $port
        }
        dict set arrivals $load [output_arrivals]
    }
    elapsed output_arrivals

    # DRIVERS INTO THE MODEL'S PINS
    # The chip times its drivers into the model's pin capacitances, lumped
    # loads, while the flat session drives the ports' extracted wires. Behind a
    # long port wire (85 um to the first buffer on scan_in[3]) the flat driver
    # delay holds the wire's RC as well, 53 ps against 40 ps lumped at SS, and
    # that part belongs in the arc. So the delays that are taken out of the
    # checks and the output tables are the drivers' delays into the model
    # itself, timed on the unedited model inside a wrapper with the segment's
    # ports and SDC, in a session of its own.
    set stream [open $model r]
    set text [read $stream]
    close $stream
    if {![regsub {cell \("dsp_segment"\)} $text {cell ("dsp_segment_lumped")} text]} {
        error "$model has no dsp_segment cell"
    }
    set lumped_model [file join $work dsp_segment_${corner}_lumped.lib]
    set stream [open $lumped_model w]
    puts -nonewline $stream $text
    close $stream

    set stream [open [file join $results $stage.v] r]
    set declarations {}
    set names {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+);} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+|endmodule)\M} $line]} {
            break
        }
    }
    close $stream
    set wrapper [file join $work dsp_segment_${corner}_wrapper.v]
    set stream [open $wrapper w]
    puts $stream "module dsp_segment_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  dsp_segment_lumped segment ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream

    set library_list [file join $work libraries.txt]
    set stream [open $library_list w]
    puts $stream [join [concat $libraries [list $lumped_model]] \n]
    close $stream
    set lumped_delays [file join $work dsp_segment_${corner}_lumped_drivers.txt]
    set ::env(MODEL_LIBRARIES) $library_list
    set ::env(MODEL_WRAPPER) $wrapper
    set ::env(MODEL_SDC) [file join $flow dsp_segment_func.sdc]
    set ::env(MODEL_DRIVERS) $lumped_delays
    exec sta -no_init -no_splash -threads 1 -exit [file join $flow model_drivers.tcl] >& [file join $work model_drivers.log]
    set flat_driver [dict merge $data_driver $clock_driver]
    set lumped_driver {}
    set stream [open $lumped_delays r]
    while {[gets $stream line] >= 0} {
        lassign $line name edge side delay
        dict set lumped_driver $name $edge $side $delay
    }
    close $stream
    dict for {name edges} $flat_driver {
        dict for {edge sides} $edges {
            dict for {side delay} $sides {
                if {![dict exists $lumped_driver $name $edge $side]} {
                    error "$name $edge $side: no driver delay into the model's pin"
                }
                set lumped [dict get $lumped_driver $name $edge $side]
                if {abs($delay - $lumped) > 2.0} {
                    puts [format "pin %s %s %s: driver %.1f ps flat, %.1f ps into the model's pin" $name $edge $side $delay $lumped]
                }
            }
        }
    }
    set data_driver [dict remove $lumped_driver {*}[dict keys $clock_driver]]
    set flat_clock_driver $clock_driver
    set clock_driver [dict filter $lumped_driver key {*}[dict keys $clock_driver]]
    elapsed lumped_drivers

    # One table of the axis. A load below the pin capacitance can't be timed,
    # so those points continue the slope of the first two that can.
    proc output_table {arrivals capacitance pin key axis} {
        set timed {}
        foreach load $axis {
            if {$load >= [dict get $capacitance $pin] && [dict exists $arrivals $load $pin $key]} {
                lappend timed $load [dict get $arrivals $load $pin $key]
            }
        }
        if {[llength $timed] < 4} {
            error "$pin has fewer than two timed loads for {$key}"
        }
        lassign $timed first_load first_time second_load second_time
        set slope [expr {($second_time - $first_time) / ($second_load - $first_load)}]
        set values {}
        foreach load $axis {
            if {[dict exists $timed $load]} {
                lappend values [format %.5f [dict get $timed $load]]
            } else {
                lappend values [format %.5f [expr {$first_time + ($load - $first_load) * $slope}]]
            }
        }
        return [join $values ,]
    }

    # EARLY AND LATE LIBRARIES
    foreach side {min max} name {early late} {
        set text {}
        set pin ""
        set related ""
        set type ""
        set table ""
        set axis {}
        set written 0
        set checks 0
        foreach line $lines {
            if {[regexp {^\s*library \(dsp_segment_\w+\)} $line]} {
                set line "library (dsp_segment_${corner}_$name) \{"
            } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set related ""
                set type ""
            } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
            } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
                set axis [lmap value [split $values ,] {string trim $value}]
            } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
                if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]
                    && $table in {rise_constraint fall_constraint}} {
                    set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
                    set data_edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
                    if {![dict exists $data_driver $pin $data_edge] || ![dict exists $clock_driver $related $clock_edge]} {
                        error "$model: no driver delay for the $type check of $pin on $related"
                    }
                    if {$check eq "setup"} {
                        set delta [expr {[dict get $clock_driver $related $clock_edge min] - [dict get $data_driver $pin $data_edge max]}]
                    } else {
                        set delta [expr {[dict get $data_driver $pin $data_edge min] - [dict get $clock_driver $related $clock_edge max]}]
                    }
                    set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}]
                    set line "${indent}values(\"[join $moved ,]\");"
                    incr checks
                }
                if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
                    set key [list $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] \
                                 [expr {$table eq "cell_rise" ? "rise" : "fall"}] $side]
                    # The flat arrivals start after the flat clock driver, the chip's
                    # after the driver into the model's clock pin.
                    lassign $key clock_name launch_edge
                    set offset [expr {[dict get $flat_clock_driver $clock_name $launch_edge $side] - [dict get $clock_driver $clock_name $launch_edge $side]}]
                    set moved [lmap value [split [output_table $arrivals $capacitance $pin $key $axis] ,] {format %.5f [expr {$value + $offset}]}]
                    set line "${indent}values(\"[join $moved ,]\");"
                    incr written
                }
            } elseif {[regexp {^\s*(\w+)\(} $line -> table]} {
            }
            lappend text $line
        }
        if {!$written} {
            error "$model holds no clock-to-output table"
        }
        set stream [open [file join $views dsp_segment_${corner}_$name.lib] w]
        puts -nonewline $stream [join $text \n]
        close $stream
        puts "$name model: $written clock-to-output tables from flat arrivals, $checks checks without the drivers"
    }
    elapsed libraries
    puts "SESSION END"
} else {
    source $::env(SCRIPTS_DIR)/util.tcl

    # DATABASE
    set database [file join $results $stage.odb]
    if {![file exists $database]} {
        error "$database does not exist"
    }
    read_db $database
    set physical [find_physical_only_masters]

    # NETLIST
    write_verilog -remove_cells $physical [file join $views dsp_segment.v]

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers [file join $views dsp_segment.lef]

    # BLACK BOX
    # The timing model lists the supply pins as inputs, which the chip's RTL does
    # not connect.
    set model [file join $views dsp_segment_ss_late.lib]
    if {![file exists $model]} {
        error "$model does not exist, so the corner sessions did not finish"
    }
    set supply "=dsp_segment/w:VDD =dsp_segment/w:VSS"
    exec yosys -q -p "read_liberty -lib $model; delete -port $supply; delete $supply; write_verilog -blackboxes [file join $views dsp_segment_blackbox.v]"

    # PARASITICS AND LAYOUT
    set spef [file join $results $stage.spef]
    set gds [file join $results $stage.gds]
    foreach file [list $spef $gds] {
        if {![file exists $file]} {
            error "$file does not exist"
        }
    }
    file copy -force $spef [file join $views dsp_segment.spef]
    file copy -force $gds [file join $views dsp_segment.gds]

    # CONSTRAINTS
    foreach sdc {dsp_segment_func.sdc dsp_segment_shift.sdc dsp_segment.sdc} {
        file copy -force [file join $flow $sdc] [file join $views $sdc]
    }

    # SOURCE
    # SOURCE.txt is written last, so that it marks a complete set.
    set sha [lindex [exec sha256sum $database] 0]
    set file [open [file join $views SOURCE.txt] w]
    puts $file "$stage $sha"
    close $file
}
