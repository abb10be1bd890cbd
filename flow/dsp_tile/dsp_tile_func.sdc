# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_tile.sdc]
