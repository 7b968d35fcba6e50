# SCAN CHAINS
# Fifteen chains on clk_pix and one on clk_ring, stitched by location
# from the global placement. No chain crosses a clock, and none ends on
# the first stage of a synchronizer.
set pix_chains 15
set ring_chain 15
set asynchronous_inputs {rst_pix_n rst_ring_n}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A flop whose D comes, through buffers or inverters, from another
# clock's flop or from an asynchronous input
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_inputs} { return 1 }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            set other [$source findITerm CLK]
            return [expr {$other ne "NULL" && [clock_of $other] ne $clock}]
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Down the west half of a strip and up the east half, so both ends of a
# chain lie near the north edge
proc serpentine {insts} {
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -command {apply {{a b} { expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]} }}} [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} [lrange $by_x $half end]]
    return [concat $down $up]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [[$iterm getInst] getName]_QN]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output; the tie and any buffer behind it go
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        set loads [expr {[llength [$net getITerms]] - ($driver ne "")}]
        if {$loads > 0} break
        if {$driver eq ""} { odb::dbNet_destroy $net; break }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
    return $bterm
}

# Spare flops hold no state of the design and have no clock. They stay
# off the chains, and an ECO that uses one stitches it in.
proc spare_cell {inst} { string match spare_* [$inst getName] }

proc stitch {index flops} {
    set last [lindex $flops end]
    if {[first_stage $last [clock_of [$last findITerm CLK]]]} {
        for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
            set candidate [lindex $flops $i]
            if {![first_stage $candidate [clock_of [$candidate findITerm CLK]]]} {
                set flops [concat [lreplace $flops $i $i] [list $candidate]]
                break
            }
        }
    }
    set net [port_net "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN]]
    }
    [free_output_port "scan_out\[$index\]"] connect $net
    return [llength $flops]
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set pix {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[spare_cell $inst]} continue
        switch [clock_of [$inst findITerm CLK]] {
            clk_pix { lappend pix $inst }
            clk_ring { lappend ring $inst }
            default { error "[$inst getName] has no clock" }
        }
    }

    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $pix]
    set lengths {}
    for {set chain 0} {$chain < $::pix_chains} {incr chain} {
        set first [expr {$chain * [llength $by_x] / $::pix_chains}]
        set last [expr {($chain + 1) * [llength $by_x] / $::pix_chains - 1}]
        lappend lengths [stitch $chain [serpentine [lrange $by_x $first $last]]]
    }
    lappend lengths [stitch $::ring_chain [serpentine $ring]]
    puts "Scan chains: [llength $lengths], lengths $lengths"
}

# CHAINS BY CLOCK LEAF
# After the tree the chains are stitched again, in the order of its
# leaves, so that neighbouring scan flops share a leaf or a clock gate and
# shift paths need few hold buffers. Gate groups are walked in strips
# from west to east, alternately down and up.
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 24} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return free
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + double($inst_x) / [llength $insts]}]
        set y [expr {$y + double($inst_y) / [llength $insts]}]
    }
    return [list $x $y]
}

proc by_y {insts direction} {
    lsort -real -$direction -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} $insts
}

proc leaf_order {flops strips} {
    set groups [dict create]
    foreach flop $flops {
        set clock [$flop findITerm CLK]
        set group [clock_group $clock]
        if {$group eq "free"} { set group [[$clock getNet] getName] }
        dict lappend groups $group $flop
    }
    set placed {}
    dict for {group members} $groups { lappend placed [list $group {*}[centre $members]] }
    set placed [lsort -real -index 1 $placed]
    set per_strip [expr {double([llength $flops]) / $strips}]
    set strip_of {}
    set count 0
    foreach entry $placed {
        set group [lindex $entry 0]
        dict set strip_of $group [expr {min($strips - 1, int($count / $per_strip))}]
        incr count [llength [dict get $groups $group]]
    }
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set direction [expr {$strip % 2 ? "increasing" : "decreasing"}]
        set members [lmap entry $placed { expr {[dict get $strip_of [lindex $entry 0]] == $strip ? $entry : [continue]} }]
        foreach entry [lsort -real -$direction -index 2 $members] {
            set leaves [dict create]
            foreach flop [dict get $groups [lindex $entry 0]] { dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop }
            set ranked {}
            dict for {leaf members} $leaves { lappend ranked [list $leaf [lindex [centre $members] 1]] }
            foreach leaf [lsort -real -$direction -index 1 $ranked] {
                lappend order {*}[by_y [dict get $leaves [lindex $leaf 0]] $direction]
            }
        }
    }
    return $order
}

proc chain_head {index} {
    set net [port_net "scan_in\[$index\]"]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

proc chain_tail {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { return [[$driver getInst] findITerm A] }
    return $bterm
}

proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set pix {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[spare_cell $inst]} continue
        switch [clock_of [$inst findITerm CLK]] {
            clk_pix { lappend pix $inst }
            clk_ring { lappend ring $inst }
            default { error "[$inst getName] has no clock" }
        }
    }
    set chains [expr {$::pix_chains + 1}]
    set heads {}
    set tails {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend heads [chain_head $index]
        lappend tails [chain_tail $index]
    }

    # Scan inputs come off, and with them any repair buffer that fed only
    # scan inputs
    foreach flop [concat $pix $ring] { [$flop findITerm SI] disconnect }
    foreach tail $tails { $tail disconnect }
    set removed 0
    set pending 1
    while {$pending} {
        set pending 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output in $heads || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set pending 1
        }
    }

    set order [leaf_order $pix $::pix_chains]
    set lengths {}
    for {set chain 0} {$chain < $::pix_chains} {incr chain} {
        set first [expr {$chain * [llength $order] / $::pix_chains}]
        set last [expr {($chain + 1) * [llength $order] / $::pix_chains - 1}]
        lappend lengths [link_chain [lrange $order $first $last] [lindex $heads $chain] [lindex $tails $chain]]
    }
    lappend lengths [link_chain [leaf_order $ring 1] [lindex $heads $::ring_chain] [lindex $tails $::ring_chain]]

    # Outputs that only the old chain read
    set dropped 0
    foreach flop [concat $pix $ring] {
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            $output disconnect
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    puts "Scan chains by clock leaf: [llength $lengths], lengths $lengths; $removed chain buffers and $dropped unread outputs removed"
}

proc link_chain {flops head tail} {
    set last [lindex $flops end]
    if {[first_stage $last [clock_of [$last findITerm CLK]]]} {
        for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
            set candidate [lindex $flops $i]
            if {![first_stage $candidate [clock_of [$candidate findITerm CLK]]]} {
                set flops [concat [lreplace $flops $i $i] [list $candidate]]
                break
            }
        }
    }
    set net $head
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN]]
    }
    $tail connect $net
    return [llength $flops]
}
