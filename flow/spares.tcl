# SPARE CELLS
# Sets of spare cells on a regular grid over the free rows, for later
# metal-only ECOs. The tiles are at most reach * sqrt(2) on a side, so a
# set at each tile's centre leaves no row site farther than the reach.
set spare_reach 15.0 ;# um
set spare_macro_halo 2.0 ;# um, where an SRAM has no halo of its own
set spare_mix {}
lappend spare_mix NAND2x1_ASAP7_75t_L 2 ;# any function, as NAND trees or an enable
lappend spare_mix NOR2x1_ASAP7_75t_L 2 ;# active-low terms and OR functions
lappend spare_mix AO22x1_ASAP7_75t_L 1 ;# 2:1 mux with an inverter on the select, since the kit has no MUX2
lappend spare_mix XOR2x1_ASAP7_75t_L 1 ;# controlled inversion, a compare or parity bit
lappend spare_mix INVx2_ASAP7_75t_L 2 ;# polarity, and the mux select's complement
lappend spare_mix BUFx4f_ASAP7_75t_L 1 ;# repeater or hold buffer on an ECO wire
lappend spare_mix SDFHx1_ASAP7_75t_L 1 ;# a missed register stage, a scan flop so the ECO can stitch it
set spare_tie TIELOx1_ASAP7_75t_L

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FREE ROWS
# Row pieces outside every placement blockage and SRAM halo
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        set margin [expr {round($spare_macro_halo * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

set free_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign $area left bottom right top
        if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece start end
            if {$right <= $start || $left >= $end} { lappend cut $piece; continue }
            if {$left > $start} { lappend cut [list $start $left] }
            if {$right < $end} { lappend cut [list $right $end] }
        }
        set pieces $cut
    }
    set site [[$row getSite] getWidth]
    foreach piece $pieces {
        lassign $piece start end
        set start [expr {[$box xMin] + $site * (($start - [$box xMin] + $site - 1) / $site)}]
        set end [expr {[$box xMin] + $site * (($end - [$box xMin]) / $site)}]
        if {$end > $start} { lappend free_rows [list $row $start $end] }
    }
}

# GRID
set set_width 0
set masters {}
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name not found" }
    for {set i 0} {$i < $count} {incr i} { lappend masters $master }
    incr set_width [expr {$count * [$master getWidth]}]
}
set tie_master [$db findMaster $spare_tie]
incr set_width [$tie_master getWidth]
set masters [linsert $masters [expr {[llength $masters] / 2}] $tie_master]

set tile_limit [expr {$spare_reach * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $tile_limit))}]
set tile_rows [expr {int(ceil([$core dy] / $tile_limit))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

# Each tile takes its set at the free spot nearest its centre, with the
# whole set in one row piece. A tile without such a spot gets none, and
# a set within half a tile of an earlier one is dropped.
set anchors {}
for {set j 0} {$j < $tile_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set left [expr {[$core xMin] + $i * $tile_width}]
        set bottom [expr {[$core yMin] + $j * $tile_height}]
        set centre_x [expr {$left + $tile_width / 2}]
        set centre_y [expr {$bottom + $tile_height / 2}]
        set best ""
        set best_distance 1e30
        foreach free $free_rows {
            lassign $free row start end
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {$y < $bottom || $y >= $bottom + $tile_height} continue
            set low [expr {max($start + $set_width / 2.0, $left)}]
            set high [expr {min($end - $set_width / 2.0, $left + $tile_width)}]
            if {$low > $high} continue
            set x [expr {min(max($centre_x, $low), $high)}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best [list $row $start $end $x]
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        lassign $best row start end x
        set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0}]
        set near 0
        foreach anchor $anchors {
            lassign $anchor other_row other_x other_y
            if {hypot($other_x - $x, $other_y - $y) < min($tile_width, $tile_height) / 2} { set near 1 }
        }
        if {!$near} { lappend anchors [list $row $x $y $start $end] }
    }
}

# SETS
# Every input of a set, the flop's clock, scan enable and scan input
# too, hangs on the set's own tie cell, so the flop is no clock sink.
# Outputs stay open. Gates, buffers, inverters, the tie cell and its net
# are dont_touch; the flop is not, because a dont_touch flop stops the
# tree builder (ODB-0370).
set types {}
set untouchable {}
set number 0
set centres {}
foreach anchor $anchors {
    lassign $anchor row x y start end
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + $site * round(($x - $set_width / 2.0 - $origin) / $site)}]
    set x [expr {min(max($x, $start), $end - $set_width)}]
    lappend centres [list [expr {$x + $set_width / 2.0}] $y]
    set tie_net [odb::dbNet_create $block spare_tie_$number]
    set index 0
    foreach master $masters {
        set type [regsub {_ASAP7_75t_.*$} [$master getName] {}]
        if {$master eq $tie_master} {
            set name spare_${number}_tie
        } else {
            set name spare_${number}_[string tolower $type]_$index
            incr index
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$master eq $tie_master} {
                if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {![$master isSequential]} { lappend untouchable $inst }
        dict incr types $type
        set x [expr {$x + [$master getWidth]}]
    }
    lappend untouchable $tie_net
    incr number
}

# The supplies are joined before dont_touch is set, since a dont_touch
# cell keeps its pins off every net
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }

# REACH
# The distance from every row site to its nearest set. Each row piece is
# sampled every 20 sites first. Since the distance changes by at most
# one site per site, only the stretches whose samples leave room for a
# larger figure are then walked site by site.
proc spare_distance {centres x y} {
    set nearest 1e30
    foreach centre $centres {
        lassign $centre set_x set_y
        set nearest [expr {min($nearest, ($x - $set_x) * ($x - $set_x) + ($y - $set_y) * ($y - $set_y))}]
    }
    return [expr {sqrt($nearest)}]
}

set step 20
set largest 0.0
set farthest {}
set stretches {}
foreach free $free_rows {
    lassign $free row start end
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set last [expr {($end - $start) / $site - 1}]
    set previous ""
    for {set k 0} {$k <= $last} {incr k [expr {min($step, max(1, $last - $k))}]} {
        set x [expr {$start + ($k + 0.5) * $site}]
        set distance [spare_distance $centres $x $y]
        if {$distance > $largest} { set largest $distance; set farthest [list $x $y] }
        if {$previous ne ""} { lappend stretches [list {*}$previous $k $distance $start $site $y] }
        set previous [list $k $distance]
        if {$k == $last} break
    }
}
foreach stretch $stretches {
    lassign $stretch first first_distance second second_distance start site y
    if {max($first_distance, $second_distance) + ($second - $first) * $site / 2.0 <= $largest} continue
    for {set k [expr {$first + 1}]} {$k < $second} {incr k} {
        set x [expr {$start + ($k + 0.5) * $site}]
        set distance [spare_distance $centres $x $y]
        if {$distance > $largest} { set largest $distance; set farthest [list $x $y] }
    }
}

set cells [tcl::mathop::+ {*}[dict values $types]]
set by_type [join [lmap {type count} $types { format "%s %d" $type $count }] ", "]
puts [format "5_global: %d spare sets on a %.2f x %.2f um grid, %d cells (%s)" \
    $number [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $cells $by_type]
puts [format "5_global: largest distance from a row site to its nearest spare set %.2f um, at (%.2f, %.2f), reach %.1f um" \
    [expr {$largest / $dbu}] {*}[lmap value $farthest { expr {$value / $dbu} }] $spare_reach]
if {$largest > $spare_reach * $dbu} {
    puts "5_global: WARNING spare sets leave row sites beyond the reach of $spare_reach um"
}
