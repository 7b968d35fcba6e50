source $::env(FLOW_SCRIPTS)/setup.tcl
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1

# Both corners are loaded, so that the reference pin of each port budget
# sits nearest the mean clock arrival at the slow and the fast corner
read_libraries {SS FF}
read_db $::env(VIEWS_ODB)
foreach scene [sta::scenes] { read_spef -corner $scene $::env(VIEWS_SPEF) }

# MODE CONSTRAINTS
# Written as the block is signed off, port drivers included
if {![llength $::env(VIEW_SDC_FILES)]} { error "no constraint files for mode $mode" }
foreach file $::env(VIEW_SDC_FILES) { read_sdc $file }
report_slack views_$mode
write_sdc -no_timestamp $::env(VIEWS_SDC)
set periods [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
puts "views: $::env(VIEWS_SDC), $mode from $::env(VIEW_SDC_FILES), [join $periods {, }]"
