source $::env(FLOW_SCRIPTS)/setup.tcl
set ::clock_tree_built 1
load_stage 8_eco {SS FF}
set block [ord::get_db_block]

# VIEWS
# Written ahead of extraction, which drops the router's patches
save_stage 9_final
write_def $flow_dir/9_final.def
write_verilog $flow_dir/9_final.v

# PARASITICS
# The platform has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_final.spef
foreach scene [sta::scenes] { read_spef -corner $scene $flow_dir/9_final.spef }

# REPORTS
report_stage 9_final
report_slack 9_final
report_clock_latency -clocks clk_pix
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
