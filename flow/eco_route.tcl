set ::eco_procedures_only 1
source $::env(FLOW_SCRIPTS)/eco.tcl

proc open_database {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return $db
}

# Pins of a net by name, so that two databases can be compared
proc pin_set {net} {
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# Offsets of a wire's patches, in their order. They are read from the
# wire's own entries, since the decoder does not return them in Tcl.
proc wire_patches {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
        }
    }
    return $patches
}

# Shapes of a wire by layer and via name: segments and vias as the path
# iterator gives them, and the patches, which it leaves out
proc wire_shapes {wire} {
    if {![info exists ::path_iterator]} {
        set ::path_iterator [odb::dbWirePathItr]
        set ::wire_path [odb::dbWirePath]
        set ::wire_path_shape [odb::dbWirePathShape]
        set ::wire_decoder [odb::dbWireDecoder]
    }
    set shapes {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::wire_path_shape]} {
            set shape [$::wire_path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set patches [wire_patches $wire]
    if {![llength $patches]} { return $shapes }
    $::wire_decoder begin $wire
    while {[set opcode [$::wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$::wire_decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            lassign $patch x0 y0 x1 y1
            lappend shapes [list [[$::wire_decoder getLayer] getName] [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
                [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        }
    }
    return $shapes
}

# A routed wire, written again into a net of another database by layer,
# via and rule names. The router writes paths, points, vias and patches
# only.
proc copy_wire {wire net} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $wire
    $encoder begin [odb::dbWire_create $net]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$tech findLayer [[$decoder getLayer] getName]]
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                set rule [[$block findNonDefaultRule [[[$decoder getRule] getNonDefaultRule] getName]] getLayerRule $layer]
                $encoder newPath $layer [$decoder getWireType] $rule
            } else {
                $encoder newPath $layer [$decoder getWireType]
            }
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            $encoder addPoint {*}[$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            $encoder addPoint {*}[$decoder getPoint_ext]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$block findVia [[$decoder getVia] getName]]
            if {$via eq "NULL"} { error "via [[$decoder getVia] getName] of [$net getName] is not in the result" }
            $encoder addVia $via
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            $encoder addRect {*}$patch
        } else {
            error "unexpected wire entry $opcode in [$net getName]"
        }
    }
    $encoder end
}

# A script that only needs the procedures sets eco_route_procedures_only
if {[info exists ::eco_route_procedures_only]} return

# METAL-ONLY ROUTE
# The session's own database is a copy for the router alone. The result
# is a second copy of the mapped database, into which only the changed
# nets' new wires and guides are written, so every other net keeps its
# wire, guides and access points as released.
set start [clock seconds]
read_libraries
read_db $::env(ECO_EDIT)
set_routing
set block [ord::get_db_block]
set released_block [[[open_database $::env(ECO_START)] getChip] getBlock]
set result [open_database $::env(ECO_EDIT)]
set result_block [[$result getChip] getBlock]

# Every cell keeps its master, place and orientation
set problems {}
foreach inst [$released_block getInsts] {
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
        lappend problems "[$inst getName] removed"
    } elseif {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend problems "[$inst getName] changed from [[$inst getMaster] getName] to [[$now getMaster] getName]"
    } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
        lappend problems "[$inst getName] moved"
    }
}
set added [expr {[llength [$block getInsts]] - [llength [$released_block getInsts]]}]
if {$added > 0} { lappend problems "$added cells added" }
if {[llength $problems]} { error "eco_route: the edit is not metal-only: [join [lrange $problems 0 9] {; }]" }

# CHANGED NETS
# Nets whose pins, by name, differ from the released layout's, and new
# nets
set changed {}
set causes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [pin_set $net]
    set before [$released_block findNet $name]
    if {$before eq "NULL"} {
        dict set changed $name $net
        dict set causes $name "new net with [llength $pins] pins"
        continue
    }
    set old [pin_set $before]
    if {$old eq $pins} continue
    set gained [lmap pin $pins { if {$pin in $old} continue; set pin }]
    set lost [lmap pin $old { if {$pin in $pins} continue; set pin }]
    dict set changed $name $net
    dict set causes $name "gained [llength $gained] pins ([join $gained {, }]), lost [llength $lost] ([join $lost {, }])"
}
set removed [lmap net [$released_block getNets] { if {[$block findNet [$net getName]] ne "NULL"} continue; $net getName }]

# TAKEN UP
# A held net that an earlier pass of this stage found in the way of a
# changed net is routed again with it
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
set taken_file $flow_dir/eco_route_taken.txt
set kinds {}
dict for {name cause} $causes { dict set kinds $name changed }
if {$pass == 1} {
    file delete $taken_file
} else {
    set channel [open $taken_file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] name cause
        dict set changed $name [$block findNet $name]
        dict set causes $name $cause
        dict set kinds $name taken
    }
    close $channel
}
dict for {name cause} $causes { puts "eco_route: [dict get $kinds $name] $name: $cause" }
set taken [llength [lsearch -all [dict values $kinds] taken]]

# GUARD
# DRT-1231 comes from the router's incremental passes, which rebuild a
# routed net from its wire. Here no net reaches the router with a wire,
# so the guard takes up none; the nets that it finds are held like the
# rest and listed.
set guard_held 0
dict for {name where} [off_access_nets] {
    if {[dict exists $changed $name]} continue
    puts "eco_route: guard finds $name, meeting $where off its access points; held"
    incr guard_held
}

# COVERED PINS
# A spare's output had no net in the released layout, so the router
# kept no access to it, and a released wire may run over it on M1 or M2
# (net1049 over spare_17_nand2x1_1/Y in an earlier mapping). Such a wire
# is taken up before the route and routed again with the changed nets.
set new_pins {}
dict for {name net} $changed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} continue
        set released [$released_block findInst [$inst getName]]
        if {[[$released findITerm [[$iterm getMTerm] getName]] getNet] ne "NULL"} continue
        set box [$iterm getBBox]
        lappend new_pins [list [$inst getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The released M1 and M2 wires and V1 cuts over those pins are noted
# here, and weighed once pin access has chosen the access points.
set tech [ord::get_db_tech]
set touching {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    foreach pin $new_pins {
        lassign $pin name left bottom right top
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                if {![string match {VIA12*} $via]} continue
                set x0 $x; set x1 $x; set y0 $y; set y1 $y; set layer V1
            } else {
                lassign $shape layer x0 y0 x1 y1
                if {$layer ni {M1 M2}} continue
            }
            if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
                dict lappend touching $name [list [$net getName] $layer $x0 $y0 $x1 $y1]
            }
        }
    }
}

set covered 0

# HELD NETS
# The changed nets lose their wires. One left with a single pin has
# nothing to route, but the global router would still give it guides,
# on which the detailed router stops (DRT-0222), so it is made special
# too. Every other routed net becomes special, with its shapes as
# special wires, which the routers keep as fixed shapes of their own
# nets. A box of shape type NONE would be extended by half its width,
# and the detailed router stops on the guides of a special net
# (DRT-0218).
set single 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        $net clearGuides
        $net setSpecial
        incr single
    }
}
set tech [ord::get_db_tech]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { error "eco_route: [$net getName] has pins and no wire" }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind name x y
            set via [$tech findVia $name]
            if {$via eq "NULL"} { set via [$block findVia $name] }
            odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
            lassign $shape layer x0 y0 x1 y1
            if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                error "eco_route: [$net getName] has a shape of odd width and length on $layer"
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
        }
        incr shapes
    }
    $net clearGuides
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes, [expr {[dict size $changed] - $single}] to route"

# ROUTING LAYERS
# The changed nets are routed on M2 to M4 alone, clock nets too, so that
# every layer from V4 up stays as released. ECO_LAYERS widens the range
# for a patch that cannot be routed so.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set_routing_layers -signal $eco_layers -clock $eco_layers

# ACCESS POINTS
# With the held nets special, the router's write-back of access points
# crashed in dbITerm::setAccessPoint. The copy drops the stored ones and
# computes pin access afresh, ahead of the global route, so that the
# guides reach the access points that the detailed router will use.
proc fresh_pin_access {} {
    set block [ord::get_db_block]
    set slots 0
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index 0} {$index < $slots} {incr index} { $mpin clearPinAccess $index }
                }
            }
        }
    }
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
    pin_access
}

fresh_pin_access

# Pin access does not see the held wires, and can put a new pin's access
# point under one of them. A held net whose M1 shape overlaps such a pin,
# or whose M2 shape or V1 cut covers the chosen access point, is taken up
# and routed with the changed nets.
foreach pin $new_pins {
    lassign $pin name left bottom right top
    if {![dict exists $touching $name]} continue
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set points {}
    foreach access [[$inst findITerm $pin_name] getPrefAccessPoints] {
        lappend points [placed_point $inst {*}[$access getPoint]]
    }
    foreach entry [dict get $touching $name] {
        lassign $entry net_name layer x0 y0 x1 y1
        if {[dict exists $changed $net_name]} continue
        set reason ""
        if {$layer eq "M1"} {
            set reason "overlaps $name on M1"
        } else {
            foreach point $points {
                lassign $point x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set reason "covers the access point of $name at ($x $y) on $layer" }
            }
        }
        if {$reason eq ""} continue
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearSpecial
        incr held -1
        dict set changed $net_name $net
        dict set causes $net_name "a released wire that $reason, which the patch connects"
        dict set kinds $net_name covered
        puts "eco_route: covered $net_name: a released wire that $reason"
        incr covered
    }
}
puts "eco_route: [llength $new_pins] spare pins connected for the first time, $covered held nets on their access taken up"

# The nets taken up were special while pin access ran, so their pins get
# access points in a second run
if {$covered} { fresh_pin_access }
set prepared [clock seconds]

# GLOBAL ROUTE
# Only the changed nets get guides. The held shapes fill some gcells
# beyond the global router's capacity, so congestion is allowed.
global_route -allow_congestion -verbose

# DETAILED ROUTE
# The router keeps the access points that the global route used
detailed_route -no_pin_access -output_drc $flow_dir/eco_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
set routed [clock seconds]

# RESULT
set result_tech [$result getTech]
set open {}
dict for {name net} $changed {
    set target [$result_block findNet $name]
    if {[$target getWire] ne "NULL"} { odb::dbWire_destroy [$target getWire] }
    $target clearGuides
    if {[$net getWire] eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend open $name }
        continue
    }
    copy_wire [$net getWire] $target
    foreach guide [lreverse [$net getGuides]] {
        set box [$guide getBox]
        set copy [odb::dbGuide_create $target [$result_tech findLayer [[$guide getLayer] getName]] \
            [$result_tech findLayer [[$guide getViaLayer] getName]] \
            [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    }
}

# A marker between a changed net and a held one means that the held
# wire stands where the changed net must go, typically on the one access
# point that pin access gives a pin that had no net before. Such held
# nets are taken up and the stage starts again, at most twice.
set report [open $flow_dir/eco_route_drc.rpt]
set listed 0
set blocking {}
foreach line [split [read $report] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        incr listed
        set routed_nets {}
        set held_nets {}
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        set nets [lmap source $sources { if {![regsub {^net:} $source {} source]} continue; set source }]
        set routed_nets [lmap name $nets { if {![dict exists $changed $name]} continue; set name }]
        set held_nets [lmap name $nets { if {[dict exists $changed $name]} continue; set name }]
    }
    if {[regexp {^\s*bbox = (.*)$} $line -> where] && [llength $routed_nets] && [llength $held_nets]} {
        foreach name $held_nets { dict set blocking $name "taken up, $type with [join $routed_nets {, }] at $where" }
    }
}
close $report
puts "eco_route: [dict size $changed] nets routed again ([expr {[dict size $changed] - $taken - $covered}] changed, $covered over a newly connected pin, $taken taken up, 0 for the DRT-1231 guard), $single of them left with one pin and no wire"
puts "eco_route: $held nets held ($guard_held of them found by the guard), [llength $removed] removed"
puts "eco_route: pass $pass, detailed routing left $markers markers, $listed listed in $flow_dir/eco_route_drc.rpt"
if {($markers || $listed) && [dict size $blocking] && $pass < 3} {
    set channel [open $taken_file a]
    if {$pass == 1} { puts $channel "# generated by flow/eco_route.tcl: held nets in the way of changed ones" }
    dict for {name cause} $blocking {
        puts "eco_route: $name $cause"
        puts $channel "$name\t$cause"
    }
    close $channel
    set ::env(ECO_ROUTE_PASS) [expr {$pass + 1}]
    exit [catch {exec >@stdout 2>@stderr openroad -no_init -exit [info script]}]
}
if {[llength $open]} { error "eco_route: [llength $open] changed nets have no wire: [join $open {, }]" }
if {$markers || $listed} { error "eco_route: $markers DRC markers after detailed routing, see $flow_dir/eco_route_drc.rpt" }

odb::write_db $result $flow_dir/8_eco.odb
set table [open $flow_dir/eco_route_nets.txt w]
puts $table "# generated by flow/eco_route.tcl: nets routed again and why"
dict for {name cause} $causes { puts $table "$name\t[dict get $kinds $name]\t$cause" }
close $table
puts "eco_route: [expr {$prepared - $start}] s to load and hold, [expr {$routed - $prepared}] s to route, [expr {[clock seconds] - $routed}] s to write"
