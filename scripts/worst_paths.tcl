source $::env(FLOW_SCRIPTS)/setup.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set delay $::env(PATHS_DELAY)
set count $::env(PATHS_COUNT)
suppress_message STA 1212
foreach file [liberty_files $corner] { read_liberty $file }
read_db $::env(PATHS_ODB)

# PARASITICS
# The SPEF is read ahead of the constraints, because their port budgets
# count from the propagated tree's mean arrival
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# The mode's files are read in sign-off's order, from the checkout that
# names them, since they source one another by relative path
if {![llength $::env(PATHS_SDC)]} { error "no constraint files for mode $mode" }
set here [pwd]
cd $::env(PATHS_SDC_ROOT)
foreach file $::env(PATHS_SDC) { read_sdc $file }
cd $here
set_propagated_clock [all_clocks]

# GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PATHS_TSV) w]
proc emit {args} { puts $::out [join $args \t] }
proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }
proc box {shape} { list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]] }

emit session $mode $corner $delay $::env(PATHS_ODB) $::env(PATHS_SPEF) {*}$::env(PATHS_SDC)
emit clocks {*}[lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }]
emit die {*}[box [$block getDieArea]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { emit macro [$inst getName] [[$inst getMaster] getName] {*}[box [$inst getBBox]] }
}
foreach blockage [$block getBlockages] { emit blockage {*}[box [$blockage getBBox]] }

# UNCLOCKED FLOPS
# A flop that no rising clock edge reaches has no check at its data
# pins, so its paths are missing from the tables below
proc rising {pin} {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e12}
}

sta::worst_slack_cmd max
set flops 0
set unclocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue

    # Unused spare flops have their clock tied and hold no state of the design
    set clock [[$inst findITerm CLK] getNet]
    if {[regexp {^spare_[0-9]+_} [$inst getName]] && $clock ne "NULL" && [string match spare_tie_* [$clock getName]]} continue
    incr flops
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || ![rising $pin]} { incr unclocked }
}
emit flops $flops $unclocked

# PATHS
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set object [$::block findBTerm [get_full_name $pin]]
    } else {
        set object [sta::sta_to_db_inst [$pin instance]]
    }
    lassign [box [$object getBBox]] x0 y0 x1 y1
    list [format %.1f [expr {($x0 + $x1) / 2}]] [format %.1f [expr {($y0 + $y1) / 2}]]
}

proc owner {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    get_full_name [$pin instance]
}

# Cells between the launching and the capturing element, with buffers
# and inverters counted apart
proc depth {pins} {
    set cells {}
    foreach pin [lrange $pins 1 end-1] {
        if {![$pin is_top_level_port]} { dict set cells [$pin instance] 1 }
    }
    set first [lindex $pins 0]
    if {![$first is_top_level_port]} { dict unset cells [$first instance] }
    set buffers 0
    foreach inst [dict keys $cells] {
        set view [[$inst cell] liberty_cell]
        if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} { incr buffers }
    }
    list [dict size $cells] $buffers
}

# Rising-edge latency of the clock at a pin, late or early. A port's
# budget counts from the mean arrival at the registers.
proc latency {pin side} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e12} { error "no rising clock edge at [get_full_name $pin]" }
    format %.2f $arrival
}

proc name {object} { expr {$object eq "NULL" ? "" : [get_name $object]} }

# The path objects do not survive a later timing query, so the means
# come first and the launch arrivals after the paths are read
foreach clock [all_clocks] { set mean([get_name $clock]) [format %.2f [mean_clock_arrival [get_name $clock]]] }
set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
set launch_side [expr {$delay eq "max" ? "max" : "min"}]
set rows {}
foreach end $ends {
    set pins [lmap point [get_property $end points] { get_property $point pin }]
    set start [lindex $pins 0]
    set finish [$end pin]
    set clock [name [get_property $end startpoint_clock]]
    set launch ""
    if {$clock ne "" && [$start is_top_level_port]} {
        set launch $mean($clock)
    } elseif {$clock ne ""} {
        set tree [lreverse [[$end path] pins]]
        set launch [list pin [lindex $tree [expr {[lsearch -exact $tree $start] - 1}]]]
    }
    lassign [depth $pins] cells buffers
    set check [expr {[$end is_path_delay] ? "max_delay" : [$end is_gated_clock] ? "clock_gate" : [$end is_output_delay] ? "output" : "register"}]
    lappend rows [list [$end slack] [owner $start] [owner $finish] $cells $buffers \
        $launch [ps [$end target_clk_delay]] {*}[location $start] {*}[location $finish] \
        [expr {[$start is_top_level_port] ? "port" : "register"}] $check $clock [name [$end target_clk]]]
}
set rows [lmap row $rows {
    if {[lindex $row 5 0] eq "pin"} { lset row 5 [latency [lindex $row 5 1] $launch_side] }
    set row
}]
set rows [lsort -real -index 0 $rows]
set seen {}
set written 0
foreach row $rows {
    if {$written == $count} break
    set endpoint [lindex $row 2]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    incr written
    emit path [ps [lindex $row 0]] {*}[lrange $row 1 end]
}
close $out
puts "worst paths: $mode $corner $delay at clk_pix [format %.1f [get_property [get_clocks clk_pix] period]] ps, $written paths, $unclocked of $flops flops unclocked"
if {$unclocked} {
    puts "worst paths: $unclocked flops see no rising clock edge, so the table misses their paths"
    exit 1
}
if {$written < $count} {
    puts "worst paths: only $written paths found"
    exit 1
}
