set ::eco_procedures_only 1
source $::env(FLOW_SCRIPTS)/eco.tcl
set out $::env(ECO_DIR)
file mkdir $out
set start [clock seconds]

# Hold and timing as in the flow's ECO stage
set ::clock_tree_built 1
set ::input_hold_margin 0
read_libraries {SS FF}
read_db $::env(ECO_ODB)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_parasitics
set_routing
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
foreach scene [sta::scenes] { read_spef -corner $scene $::env(ECO_SPEF) }
report_slack eco_before

# EDITS
# The list is a Tcl file of these commands, with pins and instances
# named as in the database (inst/pin).
set hold_buffers 0
proc hold_buffer {pin {master BUFx2_ASAP7_75t_L}} {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin" }
    lassign [$iterm getAvgXY] found x y
    set index [incr ::hold_buffers]
    insert_buffer -buffer_cell $master -load_pins [sta::find_pin $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts "eco: $master ahead of $pin"
}

# A spare and its tie net are dont_touch, which odb enforces on every
# connection, so the marks come off around the change
proc connect_spare {name connections} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare cell $name" }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_keep [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $old_keep
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        $iterm connect $net
    }
    $inst setDoNotTouch $keep
    puts "eco: $name connected ($connections)"
}

eco_open
source $::env(ECO_CELLS)
set edited [clock seconds]
set markers [eco_close $out/eco_drc.rpt]
set routed [clock seconds]
write_db $out/eco.odb

# DRC AND TIMING
# The database is written ahead of extraction, which drops the router's
# patches
set channel [open $out/eco_drc.rpt]
set listed [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: detailed routing left $markers markers, $listed listed in $out/eco_drc.rpt"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach scene [sta::scenes] { read_spef -corner $scene $out/eco.spef }
report_slack eco_after
report_stage eco_after
set channel [open $out/eco_timing.rpt w]
foreach scene [sta::scenes] {
    puts $channel [format "%s setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, TNS %.0f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $channel
report_checks -path_delay min -group_path_count 10 -format end >> $out/eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/eco_timing.rpt
puts "eco: [expr {$edited - $start}] s to load and edit, [expr {$routed - $edited}] s to place and route, [expr {[clock seconds] - $routed}] s to extract and time"
if {$markers || $listed} { error "eco: $markers DRC markers after detailed routing, see $out/eco_drc.rpt" }
