source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_placed {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gate_output {inst} { [$inst findITerm GCLK] getNet }

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Latest rising arrival at a pin over the corners, in ps
proc arrival {iterm} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set latest -1e30
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival])}] }
    $paths finish
    return [sta::time_sta_ui $latest]
}

# Clock pins of an SRAM wrapper's request registers and their mean arrival
proc request_clock_pins {wrapper} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first $wrapper. $name] != 0} continue
        if {[regexp {^(write_q|address_q|write_data_q)} [string range $name [string length $wrapper.] end]]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    return $pins
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

# CLOCK GATES NEAR THEIR FLOPS
# A gate that the placer left more than 10 um from the centre of its
# loads moves there, so the gated branch stays short. An SRAM's gate
# drives only the macro's clock pin and moves next to it.
set gates {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    if {[string match *.u_macro_gate.* [$inst getName]]} { lappend macro_gates $inst }
}
set moved 0
foreach gate $gates {
    set loads [net_loads [gate_output $gate]]
    if {![llength $loads]} continue
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    lassign [$gate getLocation] gate_x gate_y
    if {hypot($x - $gate_x, $y - $gate_y) > 10 * $dbu} {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        incr moved
    }
}
puts "cts: [llength $gates] clock gates, $moved moved to their loads"

# The SRAM clock pin takes 25 fF, on which the wrapper's ICGx2 gives a
# clock slew over the 60 ps limit, so those gates are made larger
set macro_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach gate $macro_gates { $gate swapMaster $macro_gate_master }
detailed_placement

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM's clock comes from its own gate in the wrapper. The builder
# would balance that gate against the register branches and clock the
# SRAM with its registers, so the gates leave the tree here and are
# hung on it again below, about 60 ps ahead of the request registers.
set macro_clock [dict create]
foreach gate $macro_gates {
    set input [$gate findITerm CLK]
    dict set macro_clock [$gate getName] [[$input getNet] getName]
    $input disconnect
}

# TREE
# Wire estimates for M5, where the trunks run, in place of the
# platform's average of all layers
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# UNGATED NETS
# The nets of the pixel clock's tree ahead of any gate, and the arrival
# at their loads. The SRAM gates are hung on them below.
set ungated {}
set pending [list [[$block findBTerm clk_pix] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend ungated $net
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
    }
}

proc ungated_arrivals {nets} {
    sta::worst_slack_cmd max
    set found {}
    foreach net $nets {
        set loads [net_loads $net]
        if {[llength $loads]} { dict set found $net [tcl::mathfunc::min {*}[lmap iterm $loads { arrival $iterm }]] }
    }
    return $found
}

proc nearest_net {net_arrival target x y} {
    set best ""
    set best_cost 1e30
    dict for {net arrival} $net_arrival {
        set distance 0.0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found load_x load_y
            set distance [expr {max($distance, hypot($load_x - $x, $load_y - $y) / [[ord::get_db_block] getDbUnitsPerMicron])}]
        }
        set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# SRAM CLOCK GATES BACK ON THE TREE
# Each gate joins the ungated net whose arrival leaves the SRAM 60 ps
# ahead of the mean of its request registers, the nearest such net where
# several come close. A first guess from the request gate's own delay,
# then two rounds that correct by the offset measured at the SRAM.
set lead 60.0
set net_arrival [ungated_arrivals $ungated]
foreach gate $macro_gates {
    set name [$gate getName]
    set wrapper [string range $name 0 [string first .u_macro_gate. $name]-1]
    set macro [$block findInst $wrapper.u_macro]
    set request [$block findInst $wrapper.u_request_gate.u_icg]
    set registers [request_clock_pins $wrapper]
    set target [expr {[mean_arrival $registers] - $lead - [arrival [$request findITerm GCLK]] + [arrival [$request findITerm CLK]]}]
    lassign [$gate getLocation] gate_x gate_y
    set input [$gate findITerm CLK]
    set tried {}
    for {set round 0} {$round < 3} {incr round} {
        set net [nearest_net $net_arrival $target $gate_x $gate_y]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set offset [expr {[arrival [$macro findITerm clk]] - [mean_arrival $registers]}]
        dict set tried $net $offset
        set target [expr {$target - $offset - $lead}]
    }
    set net [lindex [lsort -real -index 1 [lmap {net offset} $tried { list $net [expr {abs($offset + $lead)}] }]] 0 0]
    $input disconnect
    $input connect $net
    puts [format "cts: %s on %s, %.1f ps from its request registers" $name [$net getName] [dict get $tried $net]]
}
estimate_parasitics -placement

# PORT REGISTERS
# Registers on port paths must lie within 5% of the period (42 ps) of
# the mean arrival. The builder's tree for the free-running registers
# ends up to 60 ps late, so each such register more than 25 ps off the
# mean gets a buffer of its own beside it, hung on the ungated net
# nearest to it that is clocked a buffer's delay (about 20 ps) ahead of
# the mean, two at most on a net. Without the buffer the long branch
# gave the register a clock slew of 81 ps at TT, over the 60 ps limit.
# The scan controls, held in every sign-off mode, and the resets, which
# have a bound of their own, reach no port register.
proc port_registers {} {
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_pix clk_ring scan_en test_mode rst_pix_n rst_ring_n}} continue
        lappend ports {*}[get_fanout -from $port -endpoints_only -flat]
    }
    foreach port [all_outputs] { lappend ports {*}[get_fanin -to $port -startpoints_only -flat] }
    set found {}
    foreach pin $ports {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { dict set found $clock 1 }
    }
    return [dict keys $found]
}

sta::worst_slack_cmd max
set pixel_clocks [lmap pin [all_registers -clock_pins -clock clk_pix] {
    expr {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] ? [sta::sta_to_db_pin $pin] : [continue]}
}]
set mean [mean_arrival $pixel_clocks]
set net_arrival [ungated_arrivals $ungated]
set taken {}
set chosen {}
foreach clock [port_registers] {
    if {[$clock getNet] ni $ungated || abs([arrival $clock] - $mean) <= 25.0} continue
    set free [dict filter $net_arrival script {net arrival} { expr {![dict exists $taken $net] || [dict get $taken $net] < 2} }]
    lassign [[$clock getInst] getLocation] x y
    set net [nearest_net $free [expr {$mean - 20.0}] $x $y]
    dict incr taken $net
    dict set chosen $clock $net
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set moved 0
dict for {clock net} $chosen {
    set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$moved]
    $buffer setLocation {*}[[$clock getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_clock_$moved]
    $clock disconnect
    $clock connect $branch
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    dict set chosen $clock $buffer
    incr moved
}

# One round of correction by the offset each buffer gives
estimate_parasitics -placement
sta::worst_slack_cmd max
set taken {}
set retargets {}
dict for {clock buffer} $chosen {
    set input [$buffer findITerm A]
    set target [expr {[arrival $input] + $mean - [arrival $clock]}]
    set free [dict filter $net_arrival script {net arrival} { expr {![dict exists $taken $net] || [dict get $taken $net] < 2} }]
    lassign [$buffer getLocation] x y
    set net [nearest_net $free $target $x $y]
    dict incr taken $net
    dict set retargets $input $net
}
dict for {input net} $retargets {
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst 0.0
foreach clock [port_registers] {
    if {$clock in $pixel_clocks} { set worst [expr {max($worst, abs([arrival $clock] - $mean))}] }
}
puts [format "cts: %d port registers moved; the mean arrival is %.1f ps and port registers lie within %.1f ps of it" $moved $mean $worst]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the
# SDC measures only once the tree is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks clk_pix
report_slack 7_cts_before_repair

# SRAM OFFSETS
proc report_sram_offsets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
        puts [format "cts: %s clock at %.1f ps, its request registers at %.1f ps" [$inst getName] \
            [arrival [$inst findITerm clk]] [mean_arrival [request_clock_pins $wrapper]]]
    }
}
report_sram_offsets

# TIMING REPAIR
# Setup first, then hold at both corners with a margin for the
# extracted parasitics
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
puts "cts: [expr {$hold_before - $cells_before}] cells from setup repair, [expr {[llength [$block getInsts]] - $hold_before}] from hold repair"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage 7_cts
report_slack 7_cts
report_clock_skew
report_sram_offsets
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
save_stage 7_cts
