source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set gated_limit 92.0
set slvt_limit 32.0

# CELL KINDS
# Buffers and inverters come from Liberty, clock gates from the
# clock_gating_integrated_cell attribute, seen on an instance.
set kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kind $name]} continue
    if {[$master isBlock]} {
        dict set kind $name macro
    } elseif {[$master getType] ne "CORE"} {
        dict set kind $name physical
    } elseif {[get_property [sta::find_instance [$inst getName]] is_clock_gate]} {
        dict set kind $name gate
    } elseif {[$master isSequential]} {
        dict set kind $name flop
    } else {
        set cell [get_lib_cells -quiet */$name]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set kind $name buffer
        } else {
            dict set kind $name logic
        }
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# What drives a clock pin, past buffers and inverters: a clock gate, a
# port or some other cell
proc clock_source {iterm} {
    global kind
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return port }
        set driver [net_driver $net]
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        switch [dict get $kind [[$inst getMaster] getName]] {
            gate { return gate }
            buffer {
                set input ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isInputSignal]} { set input $candidate }
                }
                set net [$input getNet]
            }
            default { return other }
        }
    }
    return none
}

# GATED FLOPS
set counts [dict create gate 0 port 0 other 0 none 0]
set cells 0
set slvt 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_kind [dict get $kind [$master getName]]
    if {$cell_kind in {macro physical}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {$cell_kind ne "flop"} continue

    # A spare flop whose clock still hangs on its set's tie net holds no
    # state of the design. An ECO that uses one clocks and stitches it,
    # and it counts from then on.
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_tie_* [$clock_net getName]]} {
        incr spare_flops
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_pin $iterm }
    }
    if {$clock_pin eq ""} { set clock_pin [$inst findITerm CLK] }
    dict incr counts [clock_source $clock_pin]
}

set flops [tcl::mathop::+ {*}[dict values $counts]]
set gated_share [expr {$flops ? 100.0 * [dict get $counts gate] / $flops : 0.0}]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]

# REPORT
puts "gating: database $::env(CHECK_ODB)"
puts [format "%-30s %10s %10s %8s" figure measured limit verdict]
set failed 0
foreach {name value limit pass} [list \
    "flops behind clock gates (%)" $gated_share ">= $gated_limit" [expr {$flops > 0 && $gated_share >= $gated_limit}] \
    "SLVT cells (%)" $slvt_share "<= $slvt_limit" [expr {$cells > 0 && $slvt_share <= $slvt_limit}]] {
    puts [format "%-30s %10.2f %10s %8s" $name $value $limit [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} { set failed 1 }
}
puts [format "flops %d: %d behind a clock gate, %d on a clock port, %d on other cells, %d without a clock; %d spare flops apart" \
    $flops [dict get $counts gate] [dict get $counts port] [dict get $counts other] [dict get $counts none] $spare_flops]
puts "cells $cells (macros, taps and fill apart): $slvt SLVT"
if {$failed} {
    puts "gating: FAIL"
    exit 1
}
puts "gating: pass"
