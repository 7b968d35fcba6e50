source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/stitch.tcl
load_stage 6_placed {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gate_output {inst} { [$inst findITerm GCLK] getNet }

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Latest rising arrival at a pin over the corners, in ps
proc arrival {iterm {corner ""}} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set latest -1e30
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {$corner eq "" || [lindex [$path tag] 1] eq $corner} { set latest [expr {max($latest, [$path arrival])}] }
    }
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

proc mean_arrival {iterms {corner ""}} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm $corner]}] }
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
puts "7_tree: [llength $gates] clock gates, $moved moved to their loads"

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

# PORT REGISTERS OFF THE TREE
# The free-running registers on pixel port paths get a clock structure
# of their own below, so their clock pins leave the tree here.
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

set pixel_root [[$block findBTerm clk_pix] getNet]
set port_clocks [lmap clock [port_registers] { expr {[$clock getNet] eq $pixel_root ? $clock : [continue]} }]
foreach clock $port_clocks { $clock disconnect }
puts "7_tree: [llength $port_clocks] free-running port registers off the tree"

# TREE
# Wire estimates for M5, where the trunks run, in place of the
# platform's average of all layers
set_wire_rc -clock -layer M5

# No dummy loads: in run R4 the builder hung 600 of them on the tree, 46
# of them on branches that toggle in every idle cycle.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# LEAF BUFFERS NEAR THEIR SINKS
# The builder leaves many leaf buffers at points of its tree rather than
# among their sinks, up to 42 um away in one layout, whose longest leaf
# wires then brought 14 flops over the clock-pin slew limit at TT. A leaf
# buffer more than 10 um from the centre of its sinks moves there, and the
# level above drives the longer wire.
set leaves_moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks [net_loads $output]
    if {![llength $sinks]} continue
    if {[llength [lmap iterm $sinks { expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]]} continue
    lassign [centre [lmap iterm $sinks { $iterm getInst }]] x y
    lassign [$inst getLocation] leaf_x leaf_y
    if {hypot($x - $leaf_x, $y - $leaf_y) > 10 * $dbu} {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        incr leaves_moved
    }
}
detailed_placement
puts "7_tree: $leaves_moved leaf buffers moved to their sinks"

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

proc ungated_arrivals {nets {corner ""}} {
    sta::worst_slack_cmd max
    set found {}
    foreach net $nets {
        set loads [net_loads $net]
        if {[llength $loads]} { dict set found $net [tcl::mathfunc::min {*}[lmap iterm $loads { arrival $iterm $corner }]] }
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

# GATED BRANCHES
# The builder hangs each clock gate on the tree as one sink and leaves
# the gated branches spread over 55 ps or more, which costs thousands of
# hold buffers. Each early branch gets buffers ahead of its gate, or
# ahead of its leaf buffer where no gate is, up to the arrival that nine
# in ten of its clock's flops reach. A gate later than that first moves
# to an earlier ungated net. Arrivals are balanced at FF, where hold is
# decided.
set balance_corner ff
proc point_sinks {inst} {
    set sinks {}
    set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[string match SDFH* $master]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# A flop's clock comes through a gate, or else straight from a leaf net
proc clock_gate_of {clock} {
    set net [$clock getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 24} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A balance point is a gate, whose output takes the delay, or the free
# flops of one leaf net, which take it as a branch of their own. Behind
# a gate the buffers toggle only while it is enabled. In run R4 they
# stood ahead of the gates and raised idle power from 12.3% to 14.3% of
# full load. The buffers stand beside the gate or the flops, so that the
# tree's own buffer still drives the long wire.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_count 0
proc delay_chain {net count x y} {
    set block [ord::get_db_block]
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $::delay_master clock_delay_$::delay_count]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clock_delay_net_$::delay_count]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr ::delay_count
    }
    return $net
}

proc add_delay {point count} {
    lassign $point gate sinks
    if {$gate ne ""} {
        set output [$gate findITerm GCLK]
        set branch [$output getNet]
        set loads [net_loads $branch]
        set end [delay_chain $branch $count {*}[$gate getLocation]]
        foreach load $loads {
            $load disconnect
            $load connect $end
        }
        return
    }

    # A leaf buffer that drives these flops alone takes the delay at its
    # input, where a small buffer has a light load
    set net [[lindex $sinks 0] getNet]
    set driver [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [llength [net_loads $net]] == [llength $sinks]} {
        set input [$driver findITerm A]
        set net [$input getNet]
        $input disconnect
        $input connect [delay_chain $net $count {*}[$driver getLocation]]
        return
    }
    set end [delay_chain $net $count {*}[centre [lmap sink $sinks { $sink getInst }]]]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $end
    }
}

proc point_arrival {point} {
    lassign $point gate sinks
    if {$gate ne ""} { set sinks [point_sinks $gate] }
    return [mean_arrival $sinks $::balance_corner]
}

proc point_arrivals {points} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    dict for {name point} $points { dict set found $name [point_arrival $point] }
    return $found
}

# Three rounds: the first with a buffer delay on the long side, so that
# no point overshoots, the next two with the delay that each point's
# buffers gave
proc balance {points targets} {
    set before [point_arrivals $points]
    set arrivals $before
    set added {}
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        dict for {name point} $points {
            set step [expr {$::balance_corner eq "ff" ? 15.0 : 30.0}]
            if {[dict exists $added $name]} {
                set step [expr {max(6.0, ([dict get $arrivals $name] - [dict get $before $name]) / [dict get $added $name])}]
            }
            set count [expr {int(floor(([dict get $targets $name] - [dict get $arrivals $name]) / $step + ($round ? 0.5 : 0.0)))}]
            if {$count <= 0} continue
            add_delay $point $count
            dict incr added $name $count
            incr changed
        }
        if {!$changed && $round > 0} break
        if {$changed} { set arrivals [point_arrivals $points] }
    }
    return [list $before $arrivals]
}

proc spread {arrivals} {
    set values [dict values $arrivals]
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Balance points of a clock: each gate, and the free flops of each leaf
proc balance_points {clock_name} {
    set points {}
    set weights {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set clock [sta::sta_to_db_pin $pin]
        if {![string match SDFH* [[[$clock getInst] getMaster] getName]]} continue
        if {[$clock getNet] eq "NULL"} continue
        set gate [clock_gate_of $clock]
        if {$gate ne ""} {
            set name [$gate getName]
            if {![dict exists $points $name]} { dict set points $name [list $gate {}] }
        } else {
            set name leaf:[[$clock getNet] getName]
            if {![dict exists $points $name]} { dict set points $name [list "" {}] }
            dict set points $name [list "" [concat [lindex [dict get $points $name] 1] [list $clock]]]
        }
        dict incr weights $name
    }
    return [list $points $weights]
}

proc balance_clock {clock_name pass} {
    global ungated balance_corner delay_count
    lassign [balance_points $clock_name] points weights
    foreach name [dict keys $points] {
        if {[string match leaf:port_clock_* $name]} {
            dict unset points $name
            dict unset weights $name
        }
    }
    set means [point_arrivals $points]
    set ranked [lsort -real -index 1 [lmap {name mean} $means { list $name $mean }]]
    set total [tcl::mathop::+ {*}[dict values $weights]]
    set count 0
    foreach entry $ranked {
        incr count [dict get $weights [lindex $entry 0]]
        if {$count >= 0.9 * $total} { set target [lindex $entry 1]; break }
    }
    set targets {}
    dict for {name mean} $means { dict set targets $name $target }

    # Late gates onto earlier nets
    set moved 0
    if {$clock_name eq "clk_pix"} {
        set net_arrival [ungated_arrivals $ungated $balance_corner]
        dict for {name mean} $means {
            lassign [dict get $points $name] gate
            if {$gate eq "" || $mean <= $target + 5.0} continue
            set input [$gate findITerm CLK]
            set wanted [expr {[arrival $input $balance_corner] - ($mean - $target) - 5.0}]
            set early [dict filter $net_arrival script {net arrival} { expr {$arrival <= $wanted} }]
            if {![dict size $early]} continue
            $input disconnect
            $input connect [nearest_net $early $wanted {*}[$gate getLocation]]
            incr moved
        }
    }
    set delays_before $delay_count
    lassign [balance $points $targets] before after
    set late 0
    dict for {name mean} $after {
        if {$mean <= $target + 10.0} continue
        incr late [dict get $weights $name]
        puts [format "7_tree: %s at %.1f ps, %.1f ps before balancing, pass %d" $name $mean [dict get $means $name] $pass]
    }
    puts [format "7_tree: %s pass %d, %d gates and leaves balanced to %.1f ps at FF, %d gates moved earlier, %d delay buffers: from %s to %s, %d flops more than 10 ps later" \
        $clock_name $pass [dict size $points] $target $moved [expr {$delay_count - $delays_before}] [spread $means] [spread $after] $late]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach clock_name {clk_pix clk_ring} { balance_clock $clock_name 1 }

# CLOCK TAPS
# A clock structure hung on the tree after balancing takes its clock
# through a buffer placed at the driver of the chosen net, so that the
# long wire to it loads the buffer and not the tree. Wired straight to
# the nets, the SRAM gates and port leaves made the balanced branches
# about 10 ps later, and a second balance then needed 117 delay buffers.
set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set tap_count 0
proc make_tap {} {
    set block [ord::get_db_block]
    set tap [odb::dbInst_create $block $::tap_master clock_tap_$::tap_count]
    $tap setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_tap_net_$::tap_count]
    $output setSigType CLOCK
    [$tap findITerm Y] connect $output
    incr ::tap_count
    return $tap
}

proc move_tap {tap net} {
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { $tap setLocation {*}[[$iterm getInst] getLocation] }
    }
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
    set target [expr {[mean_arrival $registers] - $lead - [arrival [$request findITerm GCLK]] + [arrival [$request findITerm CLK]] - 15.0}]
    lassign [$gate getLocation] gate_x gate_y
    set tap [make_tap]
    [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
    set tried {}
    for {set round 0} {$round < 3} {incr round} {
        set net [nearest_net $net_arrival $target $gate_x $gate_y]
        move_tap $tap $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set offset [expr {[arrival [$macro findITerm clk]] - [mean_arrival $registers]}]
        dict set tried $net $offset
        set target [expr {$target - $offset - $lead}]
    }
    set net [lindex [lsort -real -index 1 [lmap {net offset} $tried { list $net [expr {abs($offset + $lead)}] }]] 0 0]
    move_tap $tap $net
    puts [format "7_tree: %s on %s through %s, %.1f ps from its request registers" $name [$net getName] [$tap getName] [dict get $tried $net]]
}
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# The free-running port registers hang in groups of up to eight, by
# side and height, on leaf buffers of their own. Each leaf buffer joins
# the ungated net that reaches it soonest before the pixel flops' mean
# arrival, and delay buffers bring it to that mean.
set pixel_clocks [lmap pin [all_registers -clock_pins -clock clk_pix] {
    expr {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] ? [sta::sta_to_db_pin $pin] : [continue]}
}]
sta::worst_slack_cmd max
set mean [mean_arrival $pixel_clocks $balance_corner]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set sides {}
foreach clock $port_clocks {
    lassign [[$clock getInst] getLocation] x y
    dict lappend sides [expr {$x < $core_middle ? "west" : "east"}] $clock
}
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set net_arrival [ungated_arrivals $ungated $balance_corner]
set leaves {}
set port_points {}
dict for {side clocks} $sides {
    set clocks [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]} }}} $clocks]
    set groups [expr {([llength $clocks] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $clocks [expr {$group * [llength $clocks] / $groups}] [expr {($group + 1) * [llength $clocks] / $groups - 1}]]
        lassign [centre [lmap clock $members { $clock getInst }]] x y
        set leaf [odb::dbInst_create $block $leaf_master port_clock_buffer_[llength $leaves]]
        $leaf setLocation [expr {round($x)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
        set branch [odb::dbNet_create $block port_clock_[llength $leaves]]
        $branch setSigType CLOCK
        [$leaf findITerm Y] connect $branch
        foreach clock $members { $clock connect $branch }
        set early [dict filter $net_arrival script {net arrival} { expr {$arrival < $mean - 40.0} }]
        set tap [make_tap]
        [$leaf findITerm A] connect [[$tap findITerm Y] getNet]
        move_tap $tap [nearest_net $early [expr {$mean - 40.0}] $x $y]
        lappend leaves $leaf
        dict set port_points port:[llength $leaves] [list "" $members]
    }
}
set targets {}
dict for {name point} $port_points { dict set targets $name $mean }
detailed_placement
lassign [balance $port_points $targets] before after
set report {}
foreach corner {ss ff} {
    set corner_mean [mean_arrival $pixel_clocks $corner]
    set worst 0.0
    foreach clock [port_registers] {
        if {$clock in $pixel_clocks || $clock in $port_clocks} { set worst [expr {max($worst, abs([arrival $clock $corner] - $corner_mean))}] }
    }
    lappend report [format "%s mean %.1f ps, port registers within %.1f ps" [string toupper $corner] $corner_mean $worst]
}
puts "7_tree: [llength $port_clocks] free-running port registers on [llength $leaves] leaf buffers; [join $report {; }]"

# SECOND PASS
# The SRAM gates and the port registers' leaf buffers load nets that the
# first pass had balanced, which made some branches late: in one layout a
# window gate of iteration stage 3 ended 18 ps after the target and its
# register launched the block's worst path. The gated branches are
# balanced again with every load on the tree; the port registers keep the
# mean that their own structure gives them.
balance_clock clk_pix 2
estimate_parasitics -placement

# SKEW BY UNIT
# The spread of the balance points' mean arrivals inside each unit and
# over the block, at SS and at FF, without the port registers
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    set unit [lindex $parts 0]
    if {$unit eq "u_display_path" && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 [expr {[string match g_lane* [lindex $parts 1]] ? 2 : 1}]] .]
    }
    regsub {^leaf:.*} $unit free
}

lassign [balance_points clk_pix] points weights
estimate_parasitics -placement
sta::worst_slack_cmd max
set spreads {}
foreach corner {ss ff} {
    set by_unit {}
    dict for {name point} $points {
        if {[string match leaf:port_clock_* $name]} continue
        lassign $point gate sinks
        if {$gate ne ""} { set sinks [point_sinks $gate] }
        set unit [unit_of [expr {$gate ne "" ? $name : [[[lindex $sinks 0] getInst] getName]}]]
        set mean [mean_arrival $sinks $corner]
        if {abs($mean) > 1e4} {
            puts "7_tree: $name has no $corner arrival"
            continue
        }
        dict lappend by_unit $unit $mean
    }
    set local 0.0
    set local_unit ""
    set all {}
    dict for {unit values} $by_unit {
        lappend all {*}$values
        set unit_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$unit_spread > $local} {
            set local $unit_spread
            set local_unit $unit
        }
    }
    lappend spreads [format "%s: widest unit %.1f ps (%s), block %.1f ps" [string toupper $corner] $local $local_unit \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
puts "7_tree: clk_pix points' mean arrivals, [join $spreads {; }]"

# SCAN CHAINS BY CLOCK LEAF
restitch_scan_chains

report_stage 7_tree
save_stage 7_tree
