# MODE
# test_mode is a static control, set before a test and held through it, so
# shift mode holds it high. scan_en is timed here instead, because the tester
# switches it between shift and capture cycles.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 67 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffer SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# The tile's Liberty views hold one clock-to-output table an arc, written from
# its late paths without derates. Along each path inside the tile the early
# side also sees the derated, smaller slews, so that in flat timing of the
# routed segment an early arc takes 0.89 to 0.91 of its table at SS, TT and
# FF, where the global derate gives 0.95 (scripts/check_tile_views_flat.py).
# The tile's arcs therefore take an early derate of 0.90 and keep the global
# late one. The tile is a library cell only where its views are read, and not
# in flat timing, hence the test.
set tile_cells [get_lib_cells -quiet */dsp_tile]
if {[llength $tile_cells]} {
    set_timing_derate -cell_delay -early 0.90 $tile_cells
    set_timing_derate -cell_delay -late 1.05 $tile_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {casc_out_data[*] casc_out_valid}]
set_load 10 [get_ports {fab_result[*] fab_result_valid[*] wr_ready reg_ack reg_rdata[*] scan_out[*] drv_cfg_out[*] drv_leaf_out[*]}]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fabric_clk]

# MAIN CLOCK PORTS
set main_inputs [get_ports {fab_a[*] fab_a_valid[*] fab_c[*] fab_c_valid[*] casc_in_data[*] casc_in_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$main_outside -max 5000 $main_inputs
set_input_delay {*}$main_outside -min 0 $main_inputs
set main_outputs [get_ports {fab_result[*] fab_result_valid[*] casc_out_data[*] casc_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$main_outside -max 5000 $main_outputs
set_output_delay {*}$main_outside -min 0 $main_outputs

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_mask[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[4]}]
set_input_delay {*}$fabric_outside -max 5000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {wr_ready reg_ack reg_rdata[*] scan_out[4]}]
set_output_delay {*}$fabric_outside -max 5000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# SCAN ENABLE
# scan_en reaches flops and clock gates of both clocks, so it takes the shift
# budget against each of them.
set_input_delay {*}$main_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$main_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 5000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_en] -add_delay

# The drv_* ports reach only the row drivers, whose views have no timing arcs, so they get no delays.

# RESETS
# rst_n and fabric_rst_n are asynchronous and enter two-flop synchronizers. Each gets an arrival at its pin so
# that the path to the synchronizer is timed, bounded by the shift port budget. Hold is not checked, because the
# synchronizer absorbs any arrival.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# CROSSINGS
# The clocks stay asynchronous in shift. Functional crossings are bounded as in functional mode, and hold is
# meaningless between unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# A scan_en arrival counted from one clock reaches the other clock's flops as
# a crossing, which would take the functional 1,111 ps bound above. scan_en
# is bounded instead to one shift period from its pin, its budget included, at
# every flop and clock gate of either clock. Hold stays checked against each
# clock's own arrival.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]
