set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(TOP)
set abstract $::env(VIEWS_LEF)
set failures 0

proc record {text} { puts "check_views: lef $text" }
proc fail {text} {
    incr ::failures
    record "FAIL $text"
}

# ABSTRACT
# The technology LEF comes first, as at the level above
if {![file exists $abstract]} { error "$abstract is missing" }
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$abstract holds no macro $top"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
record [format "read %s: macro %s, class %s, %.3f x %.3f um" $abstract $top [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {[$master getType] ne "BLOCK"} { fail "$top is of class [$master getType], not BLOCK" }

# PINS
set signals 0
set layers {}
set supplies {}
foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            if {[$term getSigType] eq "SIGNAL"} { dict incr layers [[$box getTechLayer] getName] }
        }
    }
    if {!$shapes} { fail "pin [$term getName] has no shape" }
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies "[$term getName] ([$term getSigType], $shapes shapes)"
    } else {
        incr signals
    }
}
record "$signals signal pins on [join [lmap {layer count} [lsort -stride 2 $layers] { string cat "$layer $count" }] {, }]; supplies [join $supplies {, }]"
foreach net {VDD VSS} {
    if {[$master findMTerm $net] eq "NULL"} { fail "no supply pin $net" }
}

set blocked {}
foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
record "obstructions on [join [lsort -unique $blocked] {, }]"

# KEEP-OUT, MONITOR PATH AND SUPPLY
# The block leaves M1 to M4 free over the monitor's keep-out and M1 to M3
# over the path from there to the south edge, while its own M5 to M7 may
# cross them. Those layers must be open there and blocked on the rest of
# the block. The M5 stripes of VDD and VSS over the keep-out are pin
# shapes with no obstruction on them or on V4 below.
set keepout_file $::env(VIEWS_KEEPOUT)
if {![file exists $keepout_file]} { error "$keepout_file is missing" }
set handle [open $keepout_file]
set areas {}
set supply_shapes {}
foreach line [split [read $handle] \n] {
    set box [lmap value [lrange $line 2 5] { expr {round($value * $dbu)} }]
    switch -- [lindex $line 0] {
        area { dict set areas [lindex $line 1] [list $box [lrange $line 6 end]] }
        pin { lappend supply_shapes [list [lindex $line 1] $box [lrange $line 6 end]] }
    }
}
close $handle
if {![dict exists $areas keepout] || ![dict exists $areas path] || ![llength $supply_shapes]} {
    error "$keepout_file gives no keep-out, no monitor path or no supply pin shapes"
}
set area_names {keepout keep-out path path}

proc overlaps {box area} {
    lassign $area left bottom right top
    expr {[lindex $box 0] < $right && [lindex $box 2] > $left && [lindex $box 1] < $top && [lindex $box 3] > $bottom}
}
proc microns {box} {
    format "(%.3f %.3f) to (%.3f %.3f) um" {*}[lmap value $box { expr {double($value) / $::dbu} }]
}
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Area of the window that no rectangle covers, outside the holes, counted
# on a grid of every edge
proc open_area {window rectangles holes} {
    lassign $window wx0 wy0 wx1 wy1
    set xs [list $wx0 $wx1]
    set ys [list $wy0 $wy1]
    foreach rectangle [concat $rectangles $holes] {
        lassign $rectangle x0 y0 x1 y1
        lappend xs [expr {max($wx0, min($wx1, $x0))}] [expr {max($wx0, min($wx1, $x1))}]
        lappend ys [expr {max($wy0, min($wy1, $y0))}] [expr {max($wy0, min($wy1, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set total 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set covered 0
            foreach rectangle [concat $rectangles $holes] {
                lassign $rectangle rx0 ry0 rx1 ry1
                if {$rx0 <= $x0 && $rx1 >= $x1 && $ry0 <= $y0 && $ry1 >= $y1} { set covered 1; break }
            }
            if {!$covered} { set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}] }
        }
    }
    expr {$total / $::dbu / $::dbu}
}

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [corners $box]
}
set pin_boxes {}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] { lappend pin_boxes [list [$term getName] [[$box getTechLayer] getName] [corners $box]] }
    }
}
proc layer_obstructions {layer} {
    expr {[dict exists $::obstructions $layer] ? [dict get $::obstructions $layer] : {}}
}

# Areas opened for the monitor
set faults {keepout {} path {}}
set counts {}
dict for {name area} $areas {
    lassign $area box layers
    set label [dict get $area_names $name]
    dict set counts $name {obstructions 0 pins 0}
    foreach layer $layers {
        foreach rectangle [layer_obstructions $layer] {
            dict set counts $name obstructions [expr {[dict get $counts $name obstructions] + 1}]
            if {[overlaps $rectangle $box]} { dict lappend faults $name "$layer obstruction [microns $rectangle] covers the $label" }
        }
    }
    foreach pin $pin_boxes {
        lassign $pin term layer rectangle
        if {$layer ni $layers} continue
        dict set counts $name pins [expr {[dict get $counts $name pins] + 1}]
        if {[overlaps $rectangle $box]} { dict lappend faults $name "pin $term on $layer [microns $rectangle] lies in the $label" }
    }
}
set width [$master getWidth]
set height [$master getHeight]
set opened_layers [lsort -unique [concat {*}[lmap {name area} $areas { lindex $area 1 }]]]
foreach layer $opened_layers {
    set holes [lmap {name area} $areas { expr {$layer in [lindex $area 1] ? [lindex $area 0] : [continue]} }]
    set open [open_area [list 0 0 $width $height] [layer_obstructions $layer] $holes]
    if {$open > 0} { dict lappend faults keepout [format "%s leaves %.3f um2 of the block open outside the keep-out and the path" $layer $open] }
}

# The path's course
lassign [lindex [dict get $areas keepout] 0] keepout_left keepout_bottom keepout_right keepout_top
lassign [lindex [dict get $areas path] 0] path_left path_bottom path_right path_top
set path_width [expr {double($path_right - $path_left) / $dbu}]
if {$path_bottom != 0} { dict lappend faults path [format "the path stops at y = %.3f um, short of the south edge" [expr {double($path_bottom) / $dbu}]] }
if {$path_top != $keepout_bottom} { dict lappend faults path "the path ends at [microns [lindex [dict get $areas path] 0]], off the keep-out's lower edge" }
if {$path_left < $keepout_left || $path_right > $keepout_right} { dict lappend faults path "the path runs outside the keep-out's width" }
if {$path_width < 2.16 - 0.0005} { dict lappend faults path [format "the path is %.3f um wide, less than 2.16 um" $path_width] }

record [format "keep-out %s on %s: %d obstructions and %d pin shapes of the block on those layers, %s" \
    [microns [lindex [dict get $areas keepout] 0]] [join [lindex [dict get $areas keepout] 1] {, }] \
    [dict get $counts keepout obstructions] [dict get $counts keepout pins] \
    [expr {[llength [dict get $faults keepout]] ? "faults: [llength [dict get $faults keepout]]" : "none over the keep-out, and the rest of the block blocked"}]]
record [format "monitor path %s, %.3f um wide, from the keep-out's lower edge to the die's south edge on %s: %s" \
    [microns [lindex [dict get $areas path] 0]] $path_width [join [lindex [dict get $areas path] 1] {, }] \
    [expr {[llength [dict get $faults path]] ? "faults: [llength [dict get $faults path]]" : "open, with no obstruction or pin shape of the block there"}]]
foreach problem [concat {*}[dict values $faults]] { fail $problem }

# Supply pins over the keep-out
set problems {}
set keepout [lindex [dict get $areas keepout] 0]
set expected [lmap shape $supply_shapes { list [lindex $shape 0] [lindex $shape 2 0] [lindex $shape 1] }]
set pin_layer [lindex $supply_shapes 0 2 0]
set found {}
foreach pin $pin_boxes {
    lassign $pin term layer rectangle
    if {$term in {VDD VSS} && $layer eq $pin_layer && [overlaps $rectangle $keepout]} { lappend found $pin }
}
foreach shape $expected {
    if {$shape ni $found} { lappend problems "no [lindex $shape 0] pin shape on [lindex $shape 1] [microns [lindex $shape 2]] for the stripe over the keep-out" }
}
foreach pin $found {
    if {$pin ni $expected} { lappend problems "[lindex $pin 0] pin shape on [lindex $pin 1] [microns [lindex $pin 2]] is no stripe of the block" }
}
foreach net {VDD VSS} {
    if {![llength [lsearch -all -index 0 $found $net]]} { lappend problems "$net has no pin shape over the keep-out" }
}
set cuts {}
foreach shape $supply_shapes {
    lassign $shape net box layers
    foreach layer $layers {
        foreach rectangle [layer_obstructions $layer] {
            if {[overlaps $rectangle $box]} { lappend problems "$layer obstruction [microns $rectangle] covers pin $net [microns $box]" }
        }
    }
    lappend cuts {*}[lrange $layers 1 end]
}
set beside [open_area $keepout [layer_obstructions $pin_layer] [lmap shape $supply_shapes { lindex $shape 1 }]]
if {$beside > 0} { lappend problems [format "%s leaves %.3f um2 open over the keep-out beside the supply pins" $pin_layer $beside] }
set widths [lsort -unique [lmap pin $found { format %.3f [expr {double([lindex $pin 2 2] - [lindex $pin 2 0]) / $dbu}] }]]
set lengths [lsort -unique [lmap pin $found { format %.3f [expr {double([lindex $pin 2 3] - [lindex $pin 2 1]) / $dbu}] }]]
record [format "supply pins over the keep-out on %s: VDD %d, VSS %d, %s um wide and %s um long, %s" $pin_layer \
    [llength [lsearch -all -index 0 $found VDD]] [llength [lsearch -all -index 0 $found VSS]] [join $widths /] [join $lengths /] \
    [expr {[llength $problems] ? "faults: [llength $problems]" : "clear of the $pin_layer obstruction, which covers the rest of the keep-out, with [join [lsort -unique $cuts] {, }] open under them"}]]
foreach problem $problems { fail $problem }

# PARENT NETLIST
# The netlist's ports are tied to the abstract through a parent that holds
# one instance of the block, as the level above will
read_verilog $::env(VIEWS_PARENT)
link_design ${top}_parent
set block [ord::get_db_block]
set instance [$block findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $top} {
    fail "u_block of ${top}_parent is not linked to the abstract"
    exit 1
}
set connected 0
set open {}
foreach term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] ne "NULL"} { incr connected } else { lappend open [[$term getMTerm] getName] }
}
set expected [llength [$block getBTerms]]
record "linked u_block in ${top}_parent: $connected of $expected netlist ports on a pin of the abstract"
if {$connected != $expected} { fail "[expr {$expected - $connected}] ports of the netlist have no pin in the abstract" }
if {[llength $open]} { fail "pins of the abstract that the netlist lacks: [join $open {, }]" }

record "not checked: pin access and antenna data at the level above (the abstract carries no antenna data)"
if {$failures} { exit 1 }
record "PASS"
