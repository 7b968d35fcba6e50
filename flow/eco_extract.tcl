source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $flow_dir/8_routed.odb

# Parasitics of the routed design for the ECO's timing. The database is
# not written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/8_eco_input.spef
