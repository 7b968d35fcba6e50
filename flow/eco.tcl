source $::env(FLOW_SCRIPTS)/setup.tcl

# CELL ECO
# New cells on the routed database go into the gaps of the taken-out
# fill while every routed cell is held, and only the nets whose pins
# changed lose their wires. eco_open comes before the edits and
# eco_close after them.
#
# Detailed routing on a routed database runs its second and third passes
# over every net of the die. Where a net's wire meets an M2 pin on a
# gcell line, at a joint left by an earlier pass, and the pin's access
# points lie on the other side of that line, a worker that ends on the
# line finds the pin and none of its access points, and the router stops
# with DRT-1231 (run R3, and three scan and data pins of run R4). Those
# nets lose their wires too and are routed again from access points.
proc eco_open {} {
    set block [ord::get_db_block]
    set spacers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr spacers
        }
    }
    set ::eco_places {}
    foreach inst [$block getInsts] { dict set ::eco_places [$inst getName] [list [$inst getLocation] [$inst getOrient]] }
    set ::eco_pins {}
    foreach net [$block getNets] { dict set ::eco_pins [$net getName] [net_pins $net] }
    puts "eco: $spacers decap and fill cells taken out"
    global_route -start_incremental
}

proc net_pins {net} {
    concat [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]] [lmap bterm [$net getBTerms] { $bterm getName }]
}

proc eco_close {report} {
    set block [ord::get_db_block]

    # New cells into the gaps
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $::eco_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets to route again
    set touched {}
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_places $name]} {
            incr added
        } elseif {[dict get $::eco_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    set changed [dict size $touched]

    # The check uses the access points that the routing stored. After a
    # pin_access here, detailed_route kept the router's view of this
    # moment, without the fill, and its first pass read 10,549 markers.
    set off_access [off_access_nets]
    dict for {name where} $off_access {
        puts "eco: $name meets $where off its access points"
        dict set touched $name [$block findNet $name]
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $added cells added, $moved moved, $changed nets with changed pins and [dict size $off_access] more meeting a pin off its access points to route again"
    global_route -end_incremental

    # Fill back, ahead of routing as in the flow
    # Fill of every flavour that the database holds, since the hold swaps
    # bring RVT cells, whose implant wants RVT fill beside them
    set fillers {}
    foreach vt [lsort -unique [concat $::vt_flavours R]] {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] ne "NULL"} { lappend fillers ${cell}_ASAP7_75t_$vt }
        }
    }
    filler_placement $fillers
    global_connect

    detailed_route -output_drc $report -verbose 1
    return [drt::detailed_route_num_drvs]
}

# Closed gcells that hold a coordinate, from the sorted grid lines
proc gcells_at {lines value} {
    set index [lsearch -sorted -integer -bisect $lines $value]
    if {$index > 0 && [lindex $lines $index] == $value} { return [list [expr {$index - 1}] $index] }
    return [list $index]
}

proc placed_point {inst x y} {
    set master [$inst getMaster]
    lassign [$inst getLocation] left bottom
    if {[$inst getOrient] in {MY R180}} { set x [expr {[$master getWidth] - $x}] }
    if {[$inst getOrient] in {MX R180}} { set y [expr {[$master getHeight] - $y}] }
    return [list [expr {$left + $x}] [expr {$bottom + $y}]]
}

# Points of a wire and their layers; a via's point is on both of its
proc wire_points {decoder wire} {
    set points {}
    $decoder begin $wire
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            lappend points $layer $x $y
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend points $bottom $x $y $top $x $y
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return $points
}

# Nets whose wire has a point on a gcell line inside one of their pins'
# shapes above M1, where a gcell beside the line holds no preferred
# access point of that pin
proc off_access_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set decoder [odb::dbWireDecoder]

    set routed_pins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            foreach mterm [$master getMTerms] {
                set shapes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                        lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
                if {[llength $shapes]} { dict set routed_pins [$master getName]/[$mterm getName] $shapes }
            }
        }
    }

    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set points ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $routed_pins $key]} continue
            set access [lindex [$iterm getPrefAccessPoints] 0]
            if {$access eq ""} continue
            lassign [placed_point $inst {*}[$access getPoint]] access_x access_y
            set access_columns [gcells_at $lines_x $access_x]
            set access_rows [gcells_at $lines_y $access_y]
            if {$points eq ""} { set points [wire_points $decoder [$net getWire]] }
            foreach {layer x0 y0 x1 y1} [dict get $routed_pins $key] {
                lassign [placed_point $inst $x0 $y0] ax ay
                lassign [placed_point $inst $x1 $y1] bx by
                set left [expr {min($ax, $bx)}]
                set right [expr {max($ax, $bx)}]
                set bottom [expr {min($ay, $by)}]
                set top [expr {max($ay, $by)}]
                foreach {point_layer x y} $points {
                    if {$point_layer ne $layer || $x < $left || $x > $right || $y < $bottom || $y > $top} continue
                    set columns [gcells_at $lines_x $x]
                    set rows [gcells_at $lines_y $y]
                    if {[llength $columns] == 1 && [llength $rows] == 1} continue
                    set outside 0
                    foreach column $columns { if {$column ni $access_columns} { set outside 1 } }
                    foreach row $rows { if {$row ni $access_rows} { set outside 1 } }
                    if {$outside} { dict set found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName] at ($x $y)" }
                }
            }
        }
    }
    return $found
}

# A script that only needs the procedures sets eco_procedures_only
if {[info exists ::eco_procedures_only]} return

# The ECO judges hold by sign-off's input delays, without the margin
# that the flow's constraints add on the stream inputs
set ::clock_tree_built 1
set ::input_hold_margin 0
load_stage 8_routed {SS FF}
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]
foreach scene [sta::scenes] { read_spef -corner $scene $flow_dir/8_eco_input.spef }
report_slack 8_eco_before

# HOLD BY VT SWAP
# A short path left on the routed database gets a slower twin for the
# cell that drives its endpoint: SLVT becomes LVT, and an LVT buffer or
# inverter becomes RVT, whose Liberty is read for those alone. The twin
# has the same footprint and pins, so no wire changes, and this comes
# first. The margin is the hold that the block keeps at SS and FF for the
# level above: the flow's extracted hold read 3.6 ps better than
# sign-off's in run R2, and a chip that times the block flat, with its
# own wires beside the block's, may read short paths inside the block
# shorter than the block's own sign-off does.
set margin 6.0

proc slower_twin {master} {
    set name [$master getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} { return [[ord::get_db] findMaster $twin] }
    if {[regexp {^(BUF|INV)} $name] && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} { return [[ord::get_db] findMaster $twin] }
    return NULL
}

proc endpoint_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set swapped {}
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $short {
        set driver [endpoint_driver [get_property $path endpoint]]
        if {$driver eq "NULL" || [dict exists $swapped [$driver getName]]} continue
        set twin [slower_twin [$driver getMaster]]
        if {$twin eq "NULL"} continue
        dict set swapped [$driver getName] "[[$driver getMaster] getName] to [$twin getName]"
        $driver swapMaster $twin
        incr changed
    }
    if {!$changed} break
}
dict for {name change} $swapped { puts "8_eco: $name from $change" }
set missed [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
set short [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]]
puts "8_eco: [dict size $swapped] cells swapped to a slower twin, $missed endpoints below 0 ps and $short below $margin ps of hold left"

# HOLD BY NEW BUFFERS
# Only where the swaps leave an endpoint below the margin. Run N4 left
# five endpoints below 6 ps at FF, the worst at +0.8 ps, since their
# drivers are flops or logic gates, which have no slower twin.
if {$short} {
    eco_open
    repair_timing -hold -hold_margin $margin -max_buffer_percent 2
    set markers [eco_close $flow_dir/8_eco_drc.rpt]
    puts "8_eco: detailed routing left $markers markers"
    if {$markers} { error "8_eco: $markers DRC markers after the ECO's detailed routing, see $flow_dir/8_eco_drc.rpt" }
}

report_slack 8_eco
report_checks -path_delay min -group_path_count 5 -format end
report_stage 8_eco
save_stage 8_eco
