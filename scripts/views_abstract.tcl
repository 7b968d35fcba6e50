source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# KEEP-OUT AND MONITOR PATH
# The keep-out is the 20 x 20 um box blocked on M1 to M4, and the path
# the box blocked on M1 to M3 that meets its lower edge. Both are written
# in the abstract's frame, which starts at the die corner.
set dbu [$block getDbUnitsPerMicron]
set keepout_layers {M1 M2 M3 M4}
set path_layers {M1 M2 M3}
set boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepouts [dict keys [dict filter $boxes script {box layers} {
    lassign $box x0 y0 x1 y1
    expr {[lsort -unique $layers] eq $keepout_layers && $x1 - $x0 == 20 * $dbu && $y1 - $y0 == 20 * $dbu}
}]]
if {[llength $keepouts] != 1} { error "[llength $keepouts] boxes of 20 x 20 um blocked on $keepout_layers, one keep-out expected" }
set keepout [lindex $keepouts 0]
lassign $keepout left bottom right top
set paths [dict keys [dict filter $boxes script {box layers} {
    lassign $box x0 y0 x1 y1
    expr {[lsort -unique $layers] eq $path_layers && $y1 == $bottom && $x0 >= $left && $x1 <= $right}
}]]
if {[llength $paths] != 1} { error "[llength $paths] boxes blocked on $path_layers meet the keep-out's lower edge, one monitor path expected" }
set path [lindex $paths 0]

set digits [expr {int(ceil(log10($dbu)))}]
proc frame {box} {
    lassign $box x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    lmap {value origin} [list $x0 [$die xMin] $y0 [$die yMin] $x1 [$die xMin] $y1 [$die yMin]] {
        format "%.${::digits}f" [expr {double($value - $origin) / $::dbu}]
    }
}

# MONITOR SUPPLY
# The VDD and VSS stripes on M5 that cross the keep-out become pin shapes
# over it, clipped to its box, with the cut layer below them left open
# for the monitor's vias.
set pin_layer M5
set pin_cut [[[ord::get_db_tech] findLayer $pin_layer] getLowerLayer]
set supplies {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $pin_layer} continue
            if {[$shape xMin] >= $left && [$shape xMax] <= $right && [$shape yMin] <= $bottom && [$shape yMax] >= $top} {
                lappend supplies [list $net [$shape xMin] $bottom [$shape xMax] $top]
            }
        }
    }
}
set supplies [lsort -unique $supplies]
foreach net {VDD VSS} {
    if {![llength [lsearch -all -index 0 $supplies $net]]} { error "no $net stripe on $pin_layer crosses the keep-out" }
}

set file [open $::env(VIEWS_KEEPOUT) w]
puts $file "area keepout [frame $keepout] $keepout_layers"
puts $file "area path [frame $path] $path_layers"
foreach supply $supplies {
    puts $file "pin [lindex $supply 0] [frame [lrange $supply 1 4]] $pin_layer [$pin_cut getName]"
}
close $file
puts "views: keep-out ([lrange [frame $keepout] 0 1]) to ([lrange [frame $keepout] 2 3]) um on $keepout_layers"
puts "views: monitor path ([lrange [frame $path] 0 1]) to ([lrange [frame $path] 2 3]) um on $path_layers"
puts [format "views: %d supply stripes on %s over the keep-out (VDD %d, VSS %d), in %s" [llength $supplies] $pin_layer \
    [llength [lsearch -all -index 0 $supplies VDD]] [llength [lsearch -all -index 0 $supplies VSS]] $::env(VIEWS_KEEPOUT)]

# ABSTRACT
# Every layer in use is blocked over the whole block, and the pins keep
# their shapes, with VDD and VSS on the M9 straps. The keep-out, the path
# and the supply stripes over the keep-out are opened afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: $::env(VIEWS_LEF)"

# NETLIST
# Taps, decaps and fill have no Liberty function and stay out
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && [get_lib_cells -quiet */$name] eq "" && $name ni $physical} { lappend physical $name }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: $::env(VIEWS_NETLIST), without [llength $physical] physical cells ([join [lsort $physical] {, }])"

# SHAPES UNDER THE KEEP-OUT AND THE PATH
# With their own obstructions removed and no bloat, the abstract shows
# every shape that the block draws there. The database is never written
# back.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $keepout_layers} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef -bloat_factor 0 $::env(VIEWS_SHAPES)
puts "views: $::env(VIEWS_SHAPES), the drawn shapes without the obstructions of the keep-out and the path"
