set tile_period 10000
set segment_casc_budget 5000
set segment_fab_budget 5000
set segment_other_budget 5000

# Scan shift runs with the chains enabled.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs in test mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_tile.sdc]
