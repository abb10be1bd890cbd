set tile_period 10000
set segment_casc_budget 5000
set segment_fab_budget 5000
set segment_other_budget 5000

# Scan shift runs with the chains enabled.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs in test mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_tile.sdc]

# In the segment, clk is driven by a BUFx24 tile tap, not by the flow's weak input driver.
set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports clk]
