# Functional-mode timing of a stage's database at SS and FF, with the
# sign-off mode's constraints and propagated clocks
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage $::env(JUDGE_STAGE)
set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::flow_dir/$stage.odb
set_parasitics
set_routing
if {[string match 8_* $stage]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
foreach file {constraints/func.sdc constraints/rosella_dls.sdc} { read_sdc $file }
set_propagated_clock [all_clocks]
report_slack "judge $stage"
report_checks -scene ss -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -scene ff -path_delay min -group_path_count 15 -endpoint_path_count 1 -format end
report_checks -scene ss -path_delay max -group_path_count 3 -format full_clock -digits 1
report_clock_skew -setup -scene ss

# Worst setup endpoints at SS with their launch and capture clock latency
proc owner {pin} { expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]} }
set ends [find_timing_paths -scene ss -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach end $ends {
    set pins [lmap point [get_property $end points] { get_property $point pin }]
    set start [lindex $pins 0]
    set launch_pin ""
    if {![$start is_top_level_port]} {
        set tree [lreverse [[$end path] pins]]
        set launch_pin [lindex $tree [expr {[lsearch -exact $tree $start] - 1}]]
    }
    lappend rows [list [format %.1f [expr {[$end slack] * 1e12}]] [owner $start] [owner [$end pin]] $launch_pin [format %.1f [expr {[$end target_clk_delay] * 1e12}]] [expr {[llength $pins] / 2}]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
    lassign $row slack start finish launch_pin capture points
    set launch [expr {$launch_pin eq "" ? "port" : [format %.1f [expr {[get_property $launch_pin arrival_max_rise]}]]}]
    puts "judge path: $slack ps, launch $launch, capture $capture, $points points, $start -> $finish"
}
