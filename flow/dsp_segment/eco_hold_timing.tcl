source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_hold_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_2_hold_eco.spef]
write_spef $spef
read_spef $spef
file delete $spef

set out [open $::env(HOLD_ECO_ENDPOINTS) w]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_ECO_MARGIN) \
                -group_path_count 10000 -endpoint_path_count 1] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
