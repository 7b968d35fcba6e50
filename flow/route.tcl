source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $flow_dir/8_global_route.odb
set_parasitics
set_routing

# DETAILED ROUTE
detailed_route \
    -output_drc $flow_dir/8_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas

report_stage 8_routed
save_stage 8_routed
