source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_hold_eco.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_ECO_SPEF)
write_verilog $::env(HOLD_ECO_NETLIST)
