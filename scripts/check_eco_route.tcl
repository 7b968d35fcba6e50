set ::eco_route_procedures_only 1
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set failures 0

proc verdict {name problems {figure ""}} {
    if {[llength $problems]} {
        puts "FAIL $name: [lindex $problems 0]"
        foreach problem [lrange $problems 1 15] { puts "  $problem" }
        incr ::failures
    } else {
        puts "PASS $name $figure"
    }
}

# The ECO's database, or a DEF written from it. Reports go beside it.
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$flow_dir/8_eco.odb"}]
set out [file join [file dirname $layout] check_eco_route]
file mkdir $out
if {[file extension $layout] eq ".def"} {
    read_physical
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set released_block [[[open_database $::env(ECO_START)] getChip] getBlock]

set rerouted {}
set kinds {}
set table [open $flow_dir/eco_route_nets.txt]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name kind
    lappend rerouted $name
    dict set kinds $name $kind
}
close $table

# CELLS
# Every cell and fill cell of the released layout, with its master,
# place and orientation, and no other
proc cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc compare {before after} {
    set problems {}
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend problems "$name removed"
        } elseif {[dict get $after $name] ne $value} {
            lappend problems "$name changed from {$value} to {[dict get $after $name]}"
        }
    }
    dict for {name value} $after {
        if {![dict exists $before $name]} { lappend problems "$name added ($value)" }
    }
    return $problems
}

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
}
verdict cells [compare [cells $released_block] [cells $block]] "([llength [$block getInsts]] cells, $fill of them fill, as released)"

# WIRES
# Each net's segments, patches, vias and special wires against the
# released layout's. A net that was not routed again must have exactly
# its released shapes. Every change is counted by layer, a via on each
# layer of its boxes.
set via_layers {}
proc shape_layers {shape} {
    if {[lindex $shape 0] ne "via"} { return [list [lindex $shape 0]] }
    set name [lindex $shape 1]
    if {![dict exists $::via_layers $name]} {
        set via [$::tech findVia $name]
        if {$via eq "NULL"} { set via [$::block findVia $name] }
        dict set ::via_layers $name [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
    }
    dict get $::via_layers $name
}

proc net_shapes {net} {
    if {$net eq "NULL"} { return {} }
    set shapes {}
    if {[$net getWire] ne "NULL"} { set shapes [wire_shapes [$net getWire]] }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes [list via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

proc count_by_layer {variable shapes} {
    upvar $variable counts
    foreach shape $shapes {
        foreach layer [shape_layers $shape] { dict incr counts $layer }
    }
}

# Shapes of the first list that the second does not match, one for one
proc shapes_missing {shapes others} {
    set left [dict create]
    foreach shape $others { dict incr left $shape }
    set missing {}
    foreach shape $shapes {
        if {[dict exists $left $shape] && [dict get $left $shape] > 0} {
            dict incr left $shape -1
        } else {
            lappend missing $shape
        }
    }
    return $missing
}

# Pins of a net that its wire leaves apart from its first pin. Shapes
# join where they overlap or touch on one layer, and a via joins the
# layers of its boxes.
proc open_pins {net} {
    set nodes {}
    set pin_nodes {}
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind name x y
            set via [$::tech findVia $name]
            if {$via eq "NULL"} { set via [$::block findVia $name] }
            lappend nodes [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }]
        } else {
            lappend nodes [list $shape]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lassign [placed_point $inst [$box xMin] [$box yMin]] ax ay
                lassign [placed_point $inst [$box xMax] [$box yMax]] bx by
                lappend boxes [list [[$box getTechLayer] getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                    [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
            }
        }
        lappend pin_nodes [llength $nodes]
        lappend nodes $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pin_nodes [llength $nodes]
        lappend nodes $boxes
    }
    set reached [list [lindex $pin_nodes 0]]
    set waiting {}
    for {set node 0} {$node < [llength $nodes]} {incr node} {
        if {$node != [lindex $reached 0]} { lappend waiting $node }
    }
    for {set index 0} {$index < [llength $reached]} {incr index} {
        set boxes [lindex $nodes [lindex $reached $index]]
        set still {}
        foreach other $waiting {
            set joined 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                foreach candidate [lindex $nodes $other] {
                    lassign $candidate other_layer a0 b0 a1 b1
                    if {$layer eq $other_layer && $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} { set joined 1; break }
                }
                if {$joined} break
            }
            if {$joined} { lappend reached $other } else { lappend still $other }
        }
        set waiting $still
    }
    lmap node $pin_nodes { if {$node in $reached} continue; set node }
}

set names [lsort -unique [concat [lmap net [$released_block getNets] { $net getName }] [lmap net [$block getNets] { $net getName }]]]

# The nets routed again are exactly those whose pins changed, and held
# nets that the stage took up
set problems {}
set pins_changed 0
foreach name $names {
    set net [$block findNet $name]
    set before [$released_block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$before ne "NULL" && [pin_set $before] eq [pin_set $net]} {
        if {[dict exists $kinds $name] && [dict get $kinds $name] ni {taken covered}} { lappend problems "$name is listed as changed, but its pins are not" }
        continue
    }
    incr pins_changed
    if {![dict exists $kinds $name]} { lappend problems "$name has changed pins and is not listed" }
}
set taken [llength [lsearch -all [dict values $kinds] taken]]
set covered [llength [lsearch -all [dict values $kinds] covered]]
verdict rerouted_nets $problems "($pins_changed nets with changed pins, $covered over a newly connected pin and $taken taken up, as listed)"

set held_problems {}
set held 0
set removed_shapes {}
set added_shapes {}
set routed_problems {}
set net_lines {}
foreach name $names {
    set net [$block findNet $name]
    set old [net_shapes [$released_block findNet $name]]
    set new [net_shapes $net]
    if {$name ni $rerouted} {
        incr held
        if {$old ne $new} { lappend held_problems "$name has [llength $new] shapes, [llength $old] released" }
    } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        if {[$net getWire] eq "NULL"} {
            lappend routed_problems "$name has no wire"
        } elseif {[llength [open_pins $net]]} {
            lappend routed_problems "$name leaves [llength [open_pins $net]] of its [expr {[$net getITermCount] + [$net getBTermCount]}] pins open"
        }
    }
    if {$old eq $new} continue
    set gone [shapes_missing $old $new]
    set added [shapes_missing $new $old]
    count_by_layer removed_shapes $gone
    count_by_layer added_shapes $added
    set gone_layers {}
    set added_layers {}
    count_by_layer gone_layers $gone
    count_by_layer added_layers $added
    lappend net_lines [join [list $name [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "held"}] \
        [join [dict keys $gone_layers] { }] [join [dict keys $added_layers] { }]] \t]
}
set channel [open $out/nets.txt w]
puts $channel "# generated by scripts/check_eco_route.tcl on $layout: nets whose shapes changed, with the layers of their removed and added shapes"
puts $channel "net\tkind\tremoved\tadded"
foreach line $net_lines { puts $channel $line }
close $channel
verdict held_wires $held_problems "($held nets with their released segments, patches, vias and special wires)"
verdict rerouted_wires $routed_problems "([llength $rerouted] nets routed again, each joining all its pins)"

# Layers by change
set channel [open $out/layers.txt w]
puts $channel "# generated by scripts/check_eco_route.tcl on $layout: wire and via shapes by layer, against the released layout"
puts $channel "layer\tremoved\tadded"
set changed_layers {}
set unchanged_layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} continue
    set gone [expr {[dict exists $removed_shapes $name] ? [dict get $removed_shapes $name] : 0}]
    set new [expr {[dict exists $added_shapes $name] ? [dict get $added_shapes $name] : 0}]
    puts $channel "$name\t$gone\t$new"
    if {$gone || $new} { lappend changed_layers $name } else { lappend unchanged_layers $name }
}
close $channel
puts "check_eco_route: layers changed: [join $changed_layers {, }]"
puts "check_eco_route: layers unchanged: [join $unchanged_layers {, }]"

# A DEF of the layout as given, for reading back
if {[file extension $layout] ne ".def"} { write_def $out/8_eco.def }

# SUPPLY AND FILL
# Joining the supplies again and filling the rows must find nothing to do
proc pins {block} {
    set found {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set found [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
    }
    return $found
}

set cells_before [cells $block]
set pins_before [pins $block]
global_connect
set fillers {}
foreach vt $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
verdict supply_and_fill [concat [compare $cells_before [cells $block]] [compare $pins_before [pins $block]]] \
    "([dict size $pins_before] cell pins and [dict size $cells_before] cells unchanged)"

# DRC and antennas are judged by sign-off's drc and antenna checks on the
# GDS of the ECO's layout, not here.

puts "check_eco_route: [expr {$failures ? "$failures checks failed" : "all passed"}] on $layout"
exit [expr {$failures > 0}]
