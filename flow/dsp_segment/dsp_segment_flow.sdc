# The flow reads a copy of this file from its results folder, so the shared
# constraints are found through the flow's own variable.
if {[info exists ::env(SEGMENT_FLOW)]} {
    source [file join $::env(SEGMENT_FLOW) dsp_segment.sdc]
} else {
    source [file join [file dirname [info script]] dsp_segment.sdc]
}

# SCAN CONTROLS
# The flow times one SDC with scan_en and test_mode free, so that shift paths
# get hold repair. scan_en switches only around capture cycles of the 10 ns
# shift clocks, and test_mode is set before a test and held, so their setup is
# bounded here by the shift mode's 5 ns port budget. The bound also replaces
# the crossing bound that their fabric_clk arrival would otherwise take.
# Sign-off times scan_en in its shift mode and holds test_mode constant in
# both modes.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
