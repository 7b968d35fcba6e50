source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/stitch.tcl
set session $::env(FIGURES_SESSION)
set out_dir $::env(FIGURES_OUT)

foreach name {FIGURES_ODB FIGURES_SPEF FIGURES_PINS} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { error "$::env($name) is missing or empty" }
}
if {![file isdirectory $out_dir]} { error "$out_dir is not a folder" }

# Writes a header and rows as tab-separated text, and refuses an empty table
proc write_table {name header rows} {
    if {![llength $rows]} { error "$name: no rows" }
    set out [open $::out_dir/$name.tsv w]
    puts $out [join $header "\t"]
    foreach row $rows { puts $out [join $row "\t"] }
    close $out
    puts "figures: $::out_dir/$name.tsv, [llength $rows] rows"
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

proc box_row {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A SCAN CHAIN'S NEXT STAGE
# The scan inputs, or the chain's output port, that a net reaches through
# buffers and inverters, each with the inversions on the way
proc chain_successors {net port} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { lappend found [list $bterm $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUFx|HB\dx|INVx|CKINVDCx)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set step [regexp {^(INVx|CKINVDCx)} $master]
                lappend pending [list $output [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# Only one corner's Liberty is loaded, since a second corner in the same
# session gives the fast corner the slow delays
if {$session in {SS TT FF}} {
    foreach file [liberty_files $session] { read_liberty $file }
} elseif {$session ne "layout"} {
    error "unknown session $session"
}

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$session eq "layout"} {
    # OUTLINE
    write_table outline {item x0 y0 x1 y1} [list \
        [concat die [box_row [$block getDieArea]]] \
        [concat core [box_row [$block getCoreArea]]]]

    # PINS
    # Each pin's region is the one that the floorplan wrote for placement
    set regions {}
    set source [open $::env(FIGURES_PINS)]
    foreach line [split [read $source] "\n"] {
        if {[lindex $line 0] ne "set_io_pin_constraint"} continue
        set names [lindex $line [expr {[lsearch -exact $line -pin_names] + 1}]]
        set region [lindex $line [expr {[lsearch -exact $line -region] + 1}]]
        foreach name $names { dict set regions $name $region }
    }
    close $source
    if {![dict size $regions]} { error "$::env(FIGURES_PINS) sets no pin region" }

    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        if {[llength $boxes] != 1} { error "pin $name has [llength $boxes] shapes" }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } else {
            error "pin $name lies on no edge of the die"
        }
        set region [expr {[dict exists $regions $name] ? [dict get $regions $name] : "none"}]
        set along [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
        set across [expr {$edge in {west east} ? [$box getDX] : [$box getDY]}]
        lappend rows [list $name [[$box getTechLayer] getName] $edge [microns $x] [microns $y] \
            [microns $along] [microns $across] $region]
    }
    write_table pins {pin layer edge x y width depth region} $rows

    # KEEP-OUT AND MONITOR PATH
    # The keep-out is the one box obstructed on exactly M1 to M4, and the
    # path the obstructed box that runs from its lower edge to the south
    # edge of the die
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
    }
    dict for {box layers} $obstructed { dict set obstructed $box [lsort -dictionary -unique $layers] }
    set keepouts [dict keys [dict filter $obstructed value {M1 M2 M3 M4}]]
    if {[llength $keepouts] != 1} { error "keep-out: [llength $keepouts] boxes are obstructed on exactly M1 to M4" }
    lassign [lindex $keepouts 0] keepout_left keepout_bottom keepout_right keepout_top

    set paths {}
    dict for {box layers} $obstructed {
        lassign $box left bottom right top
        if {$top == $keepout_bottom && $bottom == [$die yMin] && $left >= $keepout_left && $right <= $keepout_right} {
            lappend paths $box
        }
    }
    if {![llength $paths]} {
        error "monitor path: no obstruction runs from the keep-out's lower edge (y [microns $keepout_bottom]) to the south edge of the die"
    }
    if {[llength $paths] > 1} { error "monitor path: [llength $paths] obstructed boxes run from the keep-out to the south edge" }
    set path [lindex $paths 0]

    # A track counts when a wire of minimum width on it stays clear of the
    # path's edges, since a wire on an edge would touch the block's wires
    set m3 [[ord::get_db_tech] findLayer M3]
    set grid [$block findTrackGrid $m3]
    if {$grid eq "NULL"} { error "no track grid on M3" }
    if {[$m3 getDirection] ne "VERTICAL"} { error "M3 is not vertical" }
    set half_width [expr {[$m3 getWidth] / 2.0}]
    lassign $path left bottom right top
    set tracks 0
    foreach x [$grid getGridX] {
        if {$x - $half_width > $left && $x + $half_width < $right} { incr tracks }
    }

    set rows {}
    foreach {name box reach} [list keepout [lindex $keepouts 0] - path $path south] {
        lassign $box left bottom right top
        set covered {}
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] >= $left && [$area yMin] >= $bottom && [$area xMax] <= $right && [$area yMax] <= $top} {
                lappend covered $area
            }
        }
        set placement {- - - -}
        if {[llength $covered]} {
            set placement [lmap {function edge} {min xMin min yMin max xMax max yMax} {
                microns [tcl::mathfunc::$function {*}[lmap area $covered { $area $edge }]]
            }]
        }
        set count [expr {$name eq "path" ? $tracks : "-"}]
        lappend rows [concat $name [list [dict get $obstructed $box]] [lmap value $box { microns $value }] $placement $count $reach]
    }
    write_table keepout {object layers x0 y0 x1 y1 blockage_x0 blockage_y0 blockage_x1 blockage_y1 m3_tracks reaches} $rows

    # MONITOR SUPPLY
    # The M5 stripes of the grid over the keep-out, cut to its box, each
    # with the M5 to M6 vias that stand on it there
    set rows {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no supply net $name" }
        set stripes {}
        set vias {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMax] <= $keepout_left || [$shape xMin] >= $keepout_right ||
                    [$shape yMax] <= $keepout_bottom || [$shape yMin] >= $keepout_top} continue
                if {![$shape isVia]} {
                    if {[[$shape getTechLayer] getName] eq "M5"} { lappend stripes $shape }
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
                set cuts 0
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
                }
                lappend vias [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}] $cuts]
            }
        }
        if {![llength $stripes]} { error "monitor supply: no $name stripe on M5 crosses the keep-out" }
        foreach stripe $stripes {
            set bottom [expr {max([$stripe yMin], $keepout_bottom)}]
            set top [expr {min([$stripe yMax], $keepout_top)}]
            set count 0
            set cut_count 0
            foreach via $vias {
                lassign $via via_left via_right via_y cuts
                if {$via_left < [$stripe xMin] || $via_right > [$stripe xMax] || $via_y < $bottom || $via_y > $top} continue
                incr count
                incr cut_count $cuts
            }
            lappend rows [list $name M5 [microns [expr {max([$stripe xMin], $keepout_left)}]] [microns $bottom] \
                [microns [expr {min([$stripe xMax], $keepout_right)}]] [microns $top] [microns [$stripe getDX]] $count $cut_count]
        }
    }
    write_table monitor_supply {net layer x0 y0 x1 y1 width vias cuts} $rows

    # MACROS
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend rows [concat [$inst getName] [[$inst getMaster] getName] [box_row [$inst getBBox]] [$inst getOrient]]
    }
    write_table macros {instance master x0 y0 x1 y1 orientation} [lsort -index 2 -real $rows]

    # SUPPLY STRAPS
    set rows {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no supply net $name" }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                lappend rows [concat $name [[$shape getTechLayer] getName] [box_row $shape]]
            }
        }
    }
    write_table straps {net layer x0 y0 x1 y1} $rows

    # SPARE CELLS
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lappend rows [concat [$inst getName] [[$inst getMaster] getName] [box_row [$inst getBBox]]]
    }
    if {![llength $rows]} { error "spares: no instance named spare_*" }
    write_table spares {instance master x0 y0 x1 y1} $rows

    # ROW SITES
    # The standard-cell area is every row site whose centre lies outside
    # the placement blockages and the SRAMs
    set blocked {}
    foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pitch [$row getSpacing]
        set first_centre [expr {[$box xMin] + [[$row getSite] getWidth] / 2.0}]
        set pieces [list [list 0 [expr {[$row getSiteCount] - 1}]]]
        foreach area $blocked {
            if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
            set low [expr {int(floor(([$area xMin] - $first_centre) / $pitch))}]
            set high [expr {int(ceil(([$area xMax] - $first_centre) / $pitch))}]
            set cut {}
            foreach piece $pieces {
                lassign $piece start end
                if {$high <= $start || $low >= $end} { lappend cut $piece; continue }
                if {$low >= $start} { lappend cut [list $start $low] }
                if {$high <= $end} { lappend cut [list $high $end] }
            }
            set pieces $cut
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach piece $pieces {
            lassign $piece start end
            lappend rows [list [microns $y] [microns [expr {$first_centre + $start * $pitch}]] [microns $pitch] [expr {$end - $start + 1}]]
        }
    }
    write_table sites {y x pitch sites} $rows

    # SCAN CHAINS
    # A chain runs from scan_in[i] through scan flops, SI to QN, and the
    # buffers and inverters between them, to scan_out[i]
    set rows {}
    for {set index 0} {$index <= $::ring_chain} {incr index} {
        set head [$block findBTerm "scan_in\[$index\]"]
        set tail_port "scan_out\[$index\]"
        set tail [$block findBTerm $tail_port]
        if {$head eq "NULL" || $tail eq "NULL"} { error "chain $index has no scan_in or scan_out port" }
        set net [$head getNet]
        set flops {}
        set inversions 0
        set clocks {}
        while {1} {
            set found [chain_successors $net $tail_port]
            if {[llength $found] != 1} { error "chain $index: [llength $found] successors after [llength $flops] flops" }
            lassign [lindex $found 0] next step
            incr inversions $step
            if {$next eq $tail} break
            if {[llength $flops] > 100000} { error "chain $index does not end" }
            lappend flops $next
            incr inversions
            dict set clocks [clock_of [$next findITerm CLK]] 1
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} { error "chain $index: [$next getName] drives nothing" }
        }
        if {![llength $flops]} { error "chain $index holds no flop" }
        if {[dict size $clocks] != 1} { error "chain $index runs on clocks [dict keys $clocks]" }
        set first [lindex $flops 0]
        set last [lindex $flops end]
        lappend rows [concat $index [dict keys $clocks] [llength $flops] [expr {$inversions % 2}] \
            [pin_centre $head] [$first getName] [centre_of $first] \
            [$last getName] [centre_of $last] [pin_centre $tail]]
    }
    write_table scan_chains {chain clock flops inverts in_x in_y first first_x first_y last last_x last_y out_x out_y} $rows
    exit
}

# TIMING AT ONE CORNER AND GRADE
# The parasitics are read ahead of the constraints, whose port budgets
# count from the tree's mean arrival
set corner $session
set grade $::env(FIGURES_GRADE)
if {$grade eq ""} { error "no grade for the $corner session" }
set ::clock_tree_built 1
read_spef $::env(FIGURES_SPEF)
set sdc_files $::env(FIGURES_SDC)
if {![llength $sdc_files]} { error "no functional-mode constraint files" }
foreach file $sdc_files { read_sdc $file }
foreach clock {clk_pix clk_ring} {
    if {![get_property [get_clocks $clock] is_propagated]} { error "$clock is not propagated" }
}
puts [format "figures: grade %s, clk_pix %.1f ps" $grade [get_property [get_clocks clk_pix] period]]

# CLOCK ARRIVALS
# Each clock pin's arrival is taken midway between its early and its late
# path, which cancels the derates
set rows {}
foreach clock {clk_pix clk_ring} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
        lappend rows [list $clock $kind [get_full_name $pin] $early $late]
    }
}
write_table clock_${corner}_$grade {clock kind pin early late} $rows

# PORT SLACKS
# The worst setup and hold path of each port group, one for each clock
# that times it. A group whose paths the constraints cut gets a row
# marked none.
set rows {}
foreach {group patterns} {
    la la_* dp dp_* front front_* rear rear_* ring_in ring_in_* ring_out ring_out_*
    scan_in scan_in* scan_out scan_out* reset {rst_pix_n rst_ring_n}
} {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { lappend rows [list $group $direction $delay - none - -] }
        foreach path $paths {
            set clock [get_property $path endpoint_clock]
            lappend rows [list $group $direction $delay [expr {$clock eq "" ? "-" : [get_full_name $clock]}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
write_table ports_${corner}_$grade {group direction delay clock slack startpoint endpoint} $rows
