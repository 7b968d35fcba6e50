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
