# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_tile.sdc]

# In the segment, clk is driven by a BUFx24 tile tap, not by the flow's weak input driver.
set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports clk]
