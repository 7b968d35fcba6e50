source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $flow_dir/6_placed.odb
set_parasitics
set_routing

# FUNCTIONAL MODE
# The sign-off mode's constraints with ideal clocks and the placement's
# wire estimate
foreach file {constraints/func.sdc constraints/rosella_dls.sdc} { read_sdc $file }
estimate_parasitics -placement
puts [format "func: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Distinct start and end points of the failing paths
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set from [regsub {\[\d+\]} [get_full_name [get_property $path startpoint]] {[*]}]
    set to [regsub {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]}]
    dict incr pairs "$from -> $to"
}
puts "func: failing endpoints by start and end"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] { puts [format "  %5d  %s" $count $pair] }

# CONGESTION
global_route -congestion_iterations 30 -allow_congestion -verbose
