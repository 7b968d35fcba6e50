source $::env(FLOW_SCRIPTS)/setup.tcl
set corner $::env(CHECK_CORNER)
foreach file [liberty_files $corner] { read_liberty $file }
read_db $::env(CHECK_ODB)
set_parasitics

# PARASITICS AND CONSTRAINTS
# Read exactly as scripts/power.tcl reads them, so that the clock pins
# get the same propagated arrivals and slews
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
}
foreach file $::env(CHECK_SDC) { read_sdc $file }
if {$::env(CHECK_SPEF) ne ""} {
    set parasitics "$::env(CHECK_SPEF), the constraints' propagated clocks"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}
set block [ord::get_db_block]
set failures {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

set buffer_masters {}
proc is_buffer {master} {
    global buffer_masters
    set name [$master getName]
    if {![dict exists $buffer_masters $name]} {
        set found 0
        foreach cell [get_lib_cells -quiet */$name] {
            if {[$cell is_buffer] || [$cell is_inverter]} { set found 1 }
        }
        dict set buffer_masters $name $found
    }
    return [dict get $buffer_masters $name]
}

# CLOCK NETWORK
# Every load of clk_pix and clk_ring is followed through buffers,
# inverters and clock gates. A load of any other kind stops the script.
set clock_role {}
set pending {}
foreach port {clk_pix clk_ring} { lappend pending [list [[$block findBTerm $port] getNet] 0] }
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $clock_role $inst]} {
            lappend failures "[$inst getName] is reached twice on the clock network"
            continue
        }
        if {[$master isBlock] && $pin eq "clk"} {
            dict set clock_role $inst [list macro $gated]
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
            dict set clock_role $inst [list gate $gated]
            lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            dict set clock_role $inst [list flop $gated]
        } elseif {![$master isSequential] && [is_buffer $master]} {
            dict set clock_role $inst [list buffer $gated]
            set output [output_net $inst]
            if {$output ne "NULL"} { lappend pending [list $output $gated] }
        } else {
            lappend failures "[$inst getName] ([$master getName], pin $pin) is a load of clock net [$net getName] of no known kind"
        }
    }
}

# What a clock net drives in the end: gates, macros, flops, or the leaf
# buffers of the port registers, each with its instance
set ends {}
proc net_ends {net} {
    global ends clock_role
    if {[dict exists $ends $net]} { return [dict get $ends $net] }
    set found {}
    foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {![dict exists $clock_role $load]} continue
        set role [lindex [dict get $clock_role $load] 0]
        if {$role eq "buffer" && [string match port_clock_buffer_* [$load getName]]} {
            lappend found [list port $load]
        } elseif {$role eq "buffer"} {
            set output [output_net $load]
            if {$output ne "NULL"} { lappend found {*}[net_ends $output] }
        } else {
            lappend found [list $role $load]
        }
    }
    dict set ends $net $found
    return $found
}

# A dummy load of the tree drives nothing and takes the ends of the net
# that it loads
proc clock_ends {inst} {
    set output [output_net $inst]
    set found [expr {$output eq "NULL" ? {} : [net_ends $output]}]
    if {![llength $found]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set found [net_ends [$iterm getNet]] }
        }
    }
    return $found
}

proc end_kinds {inst} { lsort -unique [lmap end [clock_ends $inst] { lindex $end 0 }] }

# GROUPS
set labels {
    tree        "clock tree ahead of the gates"
    delay       "delay buffers ahead of the gates"
    port        "port-register leaf and delay buffers"
    gate        "register clock gates"
    sram_gate   "SRAM clock gates"
    gated_tree  "clock buffers after the gates"
    gated_flop  "flops behind gates"
    free_flop   "free-running flops"
    free_tree   "buffers of free-running branches"
    hold        "hold buffers"
    spare       "spare cells"
    logic       "other logic"
    physical    "tie, tap, decap and filler"
    unclassified "not classified"
}
set required {tree gate sram_gate gated_tree gated_flop free_flop logic}
set group {}
set delay_ends {}
set detail {}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $clock_role $inst]} {
        lassign [dict get $clock_role $inst] role gated
        switch $role {
            gate { set kind [expr {"macro" in [end_kinds $inst] ? "sram_gate" : "gate"}] }
            flop { set kind [expr {$gated ? "gated_flop" : "free_flop"}] }
            buffer {
                set kinds [end_kinds $inst]
                if {$gated} {
                    set kind gated_tree
                } elseif {[string match port_clock_buffer_* $name]} {
                    set kind [expr {$kinds eq "flop" ? "port" : "unclassified"}]
                    foreach end [clock_ends $inst] { dict set detail [[lindex $end 1] getName] "port registers" }
                } elseif {$kinds eq "port"} {
                    set kind port
                } elseif {"gate" in $kinds && [string match clock_delay_* $name]} {
                    set kind delay
                    dict set delay_ends $name [clock_ends $inst]
                } elseif {"gate" in $kinds || "macro" in $kinds} {
                    set kind tree
                } elseif {[llength $kinds] && [lsearch -not -exact -inline -all $kinds port] eq "flop"} {
                    set kind free_tree
                } else {
                    set kind unclassified
                }
            }
        }
    } elseif {[regexp {^spare_[0-9]+_} $name]} {
        set kind spare
    } elseif {[$master getType] in $physical_types} {
        set kind physical
    } elseif {[$master isSequential]} {
        set kind unclassified
    } elseif {[regexp {^hold[0-9]+$} $name] && [is_buffer $master]} {
        set kind hold
    } elseif {[llength [get_lib_cells -quiet */[$master getName]]]} {
        set kind logic
    } else {
        set kind unclassified
    }
    dict set group $name $kind
    if {$kind eq "tree" && [string match delaybuf_* $name]} {
        dict set detail $name "CTS delay buffers (delaybuf_*)"
    } elseif {$kind eq "free_tree" && [string match clock_delay_* $name]} {
        dict set detail $name "delay buffers (clock_delay_*)"
    } elseif {$kind in {tree gated_tree free_tree} && ([output_net $inst] eq "NULL" || ![llength [net_loads [output_net $inst]]])} {
        dict set detail $name "dummy loads, output open"
    }
    if {$kind eq "unclassified"} {
        lappend failures "$name ([$master getName]) is not classified"
    }
}

# ACTIVITY AND POWER OF EACH RUN
# Every run starts from no activity at all. Otherwise a pin that one
# SAIF leaves out keeps the previous run's figure.
set checked_pins {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[$pin net] eq "NULL"} continue
    if {[dict get $group [[sta::sta_to_db_inst [$pin instance]] getName]] in {macro physical}} continue
    lappend checked_pins $pin
}
set all_pins [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin $port }]]

set power {}
set reference {}
set moved {}
foreach {run saif names} $::env(CHECK_ACTIVITY) {
    foreach kind [concat macro [dict keys $labels]] { dict set power $run $kind {0.0 0.0 0.0} }
    dict set moved $run 0.0
    foreach pin $all_pins { sta::unset_power_pin_activity $pin }
    sta::redirect_string_begin
    read_saif -scope $::env(TOP) $saif
    set annotated [string trim [sta::redirect_string_end]]
    source $names

    # Every driven output pin of a cell must take its activity from the
    # SAIF, the names file, a clock or a constant
    set missing {}
    foreach pin $checked_pins {
        if {[lindex [get_property $pin activity] 2] ni {saif user clock constant}} { lappend missing [get_full_name $pin] }
    }
    if {[llength $missing]} {
        lappend failures "$run: [llength $missing] driven output pins have no activity from $saif or $names, first [lindex $missing 0]"
    }

    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    dict set reference $run [lmap column {0 1 2 3} {
        expr {[lindex $design $column] - [lindex $design [expr {16 + $column}]] - [lindex $design [expr {20 + $column}]]}
    }]
    foreach inst [get_cells -hierarchical *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        set kind [dict get $group $name]
        set values [lrange [sta::instance_power $inst $scene] 0 2]
        dict set power $run $kind [lmap sum [dict get $power $run $kind] value $values { expr {$sum + $value} }]
        if {[dict exists $detail $name]} {
            set key [list $kind [dict get $detail $name]]
            set before [expr {[dict exists $power $run $key] ? [dict get $power $run $key] : {0.0 0.0 0.0}}]
            dict set power $run $key [lmap sum $before value $values { expr {$sum + $value} }]
        }

        # A delay buffer after its gates toggles only with the clock that
        # they pass, so it keeps the share of the busiest gate's edges
        if {$kind eq "delay"} {
            set open 0.0
            foreach end [dict get $delay_ends $name] {
                lassign $end role gate
                if {$role ne "gate"} {
                    set open 1.0
                    continue
                }
                set open [expr {max($open, [lindex [get_property [sta::find_pin [[$gate findITerm GCLK] getName]] activity] 0] /
                                           [lindex [get_property [sta::find_pin [[$gate findITerm CLK] getName]] activity] 0])}]
            }
            dict set moved $run [expr {[dict get $moved $run] + ([lindex $values 0] + [lindex $values 1]) * (1.0 - $open)}]
        }
    }
    puts "power groups: $run: $annotated"
}

# CHECK-POWER'S OWN FIGURES
set logged {}
if {[info exists ::env(CHECK_POWER_LOG)] && $::env(CHECK_POWER_LOG) ne ""} {
    set handle [open $::env(CHECK_POWER_LOG)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(full|idle|partial)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> run internal switching leakage total]} {
            dict set logged $run $total
        }
    }
    close $handle
    foreach run [dict keys $power] {
        if {![dict exists $logged $run]} { lappend failures "$::env(CHECK_POWER_LOG) gives no figure for $run" }
    }
}

# REPORT
proc mw {value} { format %.4f [expr {$value * 1e3}] }
proc sum {values} { tcl::mathop::+ 0.0 {*}$values }

set counts {macro 0}
foreach {kind label} $labels { dict set counts $kind 0 }
dict for {name kind} $group { dict incr counts $kind }
set detail_counts {}
dict for {name text} $detail { dict incr detail_counts [list [dict get $group $name] $text] }
set rows [lmap {kind label} $labels { expr {[dict get $counts $kind] || $kind in $::required ? $kind : [continue]} }]
foreach kind $required {
    if {![dict get $counts $kind]} { lappend failures "group \"[dict get $labels $kind]\" found no cells" }
}

puts "power groups: database $::env(CHECK_ODB)"
puts "power groups: parasitics $parasitics, corner $corner, constraints $::env(CHECK_SDC)"
puts [format "power groups: grade %s, clk_pix %.1f ps" $::env(CHECK_GRADE) [get_property [get_clocks clk_pix] period]]
puts "power groups: activity from the testbench's windows: $::env(CHECK_WINDOWS)"
puts "power groups: [dict get $counts macro] macros taken out"
set totals {}
foreach run [dict keys $power] {
    set run_total [sum [lmap kind $rows { sum [dict get $power $run $kind] }]]
    dict set totals $run $run_total
    puts ""
    puts "power groups: $run (mW)"
    puts [format "%-40s %6s %10s %10s %10s %10s %10s %8s" group cells internal switching dynamic leakage total share]
    foreach kind $rows {
        lassign [dict get $power $run $kind] internal switching leakage
        set total [expr {$internal + $switching + $leakage}]
        puts [format "%-40s %6d %10s %10s %10s %10s %10s %7.2f%%" [dict get $labels $kind] [dict get $counts $kind] \
            [mw $internal] [mw $switching] [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total] [expr {100.0 * $total / $run_total}]]
        foreach key [lsort [dict keys [dict get $power $run]]] {
            if {[llength $key] != 2 || [lindex $key 0] ne $kind} continue
            lassign [dict get $power $run $key] internal switching leakage
            set total [expr {$internal + $switching + $leakage}]
            puts [format "%-40s %6d %10s %10s %10s %10s %10s %7.2f%%" "  of which [lindex $key 1]" [dict get $detail_counts $key] \
                [mw $internal] [mw $switching] [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total] [expr {100.0 * $total / $run_total}]]
        }
    }
    set columns [lmap column {0 1 2} { sum [lmap kind $rows { lindex [dict get $power $run $kind] $column }] }]
    puts [format "%-40s %6d %10s %10s %10s %10s %10s" "sum of groups" [tcl::mathop::+ {*}[lmap kind $rows { dict get $counts $kind }]] \
        [mw [lindex $columns 0]] [mw [lindex $columns 1]] [mw [expr {[lindex $columns 0] + [lindex $columns 1]}]] [mw [lindex $columns 2]] [mw $run_total]]
    lassign [dict get $reference $run] internal switching leakage total
    puts [format "%-40s %6s %10s %10s %10s %10s %10s" "design less macros and pads" "" \
        [mw $internal] [mw $switching] [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total]]
    lassign [dict get $power $run macro] internal switching leakage
    puts [format "%-40s %6d %10s %10s %10s %10s %10s" "macros, taken out" [dict get $counts macro] \
        [mw $internal] [mw $switching] [mw [expr {$internal + $switching}]] [mw $leakage] [mw [expr {$internal + $switching + $leakage}]]]
    set verdict [expr {abs($run_total - $total) <= 1e-3 * $total ? "pass" : "FAIL"}]
    puts [format "power groups: %s sum of groups %s mW, design %s mW, %+.4f%%, %s" $run [mw $run_total] [mw $total] \
        [expr {100.0 * ($run_total - $total) / $total}] $verdict]
    if {$verdict ne "pass"} { lappend failures "$run: the groups do not add up to the design" }
    if {[dict exists $logged $run]} {
        set figure [dict get $logged $run]
        set verdict [expr {abs($run_total * 1e3 - $figure) <= 1e-3 * $figure ? "pass" : "FAIL"}]
        puts [format "power groups: %s sum of groups %s mW, check-power %.4f mW, %s" $run [mw $run_total] $figure $verdict]
        if {$verdict ne "pass"} { lappend failures "$run: the groups do not add up to check-power's figure" }
    }
}

# Cells with an RVT master are the hold ECO's slower twins
set twins {}
dict for {name kind} $group {
    set master [[$block findInst $name] getMaster]
    if {[string match *_ASAP7_75t_R [$master getName]]} { dict lappend twins $kind $name }
}
puts ""
puts "power groups: [llength [concat {*}[dict values $twins]]] RVT cells from the ECO, by group: [join [lmap {kind names} $twins { format "%s %d" [dict get $labels $kind] [llength $names] }] {, }]"

# DELAY BUFFERS AFTER THEIR GATES
# Each buffer's dynamic power scaled by its gate's share of clock edges
# passed, leakage kept
if {[dict exists $totals idle] && [dict exists $totals full]} {
    set idle [expr {[dict get $totals idle] - [dict get $moved idle]}]
    set full [expr {[dict get $totals full] - [dict get $moved full]}]
    puts [format "power groups: estimate with the delay buffers after their gates: idle %s mW (%s less), full %s mW (%s less), idle / full %.2f%%, now %.2f%%" \
        [mw $idle] [mw [dict get $moved idle]] [mw $full] [mw [dict get $moved full]] \
        [expr {100.0 * $idle / $full}] [expr {100.0 * [dict get $totals idle] / [dict get $totals full]}]]
}

# TABLE
if {[info exists ::env(CHECK_GROUPS)] && $::env(CHECK_GROUPS) ne "" && ![llength $failures]} {
    set runs [lmap run {idle full partial} { expr {[dict exists $power $run] ? $run : [continue]} }]
    set header [list group cells]
    foreach run $runs { lappend header "$run dynamic" "$run leakage" "$run total" "share of $run" }
    set table {}
    foreach kind $rows {
        set row [list [dict get $labels $kind] [dict get $counts $kind]]
        foreach run $runs {
            lassign [dict get $power $run $kind] internal switching leakage
            set total [expr {$internal + $switching + $leakage}]
            lappend row [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total] [format %.2f%% [expr {100.0 * $total / [dict get $totals $run]}]]
        }
        lappend table $row
    }
    set row [list total [tcl::mathop::+ {*}[lmap kind $rows { dict get $counts $kind }]]]
    foreach run $runs {
        set columns [lmap column {0 1 2} { sum [lmap kind $rows { lindex [dict get $power $run $kind] $column }] }]
        lappend row [mw [expr {[lindex $columns 0] + [lindex $columns 1]}]] [mw [lindex $columns 2]] [mw [dict get $totals $run]] 100.00%
    }
    lappend table $row
    set widths [lmap title $header { string length $title }]
    foreach row $table {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set handle [open $::env(CHECK_GROUPS) w]
    puts $handle [format "Standard-cell power of %s by group, in mW, at %s with %s, grade %s (clk_pix %.1f ps)." \
        $::env(CHECK_ODB) $corner $parasitics $::env(CHECK_GRADE) [get_property [get_clocks clk_pix] period]]
    puts $handle "Activity from the testbench's windows: $::env(CHECK_WINDOWS)."
    puts $handle ""
    puts $handle $rule
    puts $handle [join [lmap width $widths title $header { format %-${width}s $title }] "  "]
    puts $handle $rule
    foreach row $table {
        puts $handle [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]]
    }
    puts $handle $rule
    close $handle
    puts "power groups: table in $::env(CHECK_GROUPS)"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "power groups: $failure" }
    if {[llength $failures] > 20} { puts "power groups: [expr {[llength $failures] - 20}] more" }
    puts "power groups: FAIL"
    exit 1
}
puts "power groups: pass"
