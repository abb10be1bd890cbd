set tile_period 10000
set segment_casc_budget 5000
set segment_fab_budget 5000
set segment_other_budget 5000

# test_mode is a static control, set before a test and held through it, so
# shift mode holds it high. scan_en is timed with the shift budget instead,
# because the tester switches it between shift and capture cycles.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_tile.sdc]
