source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $flow_dir/6_placed.odb
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] found"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

# Warnings of the SDC reader that mean a name matched nothing
proc unmatched {text} {
    lsearch -all -inline -regexp [split $text "\n"] {not found|no valid objects|STA-0(349|363|366|367|471)}
}

# CONSTRAINTS
set text ""
foreach file $::env(FLOW_SDC) {
    tee -quiet -variable read [list read_sdc $file]
    append text $read
}
verdict flow_sdc_names [unmatched $text]

# Inputs without an input delay must be the asynchronous resets, and
# an endpoint without a clocked path must be timed by their
# set_max_delay instead
set asynchronous_inputs {rst_pix_n rst_ring_n}
set problems {}
foreach error [sta::check_timing_cmd 0 1 1 0 0 1 1] {
    lappend problems [lindex $error 0] {*}[lrange $error 1 10]
}

# Spare flops have their clock on their set's tie cell
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    foreach pin [lrange $error 1 end] {
        if {![regexp {^spare_[0-9]+_} $pin]} { lappend problems "unclocked: $pin" }
    }
}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
        if {$port ni $asynchronous_inputs} { lappend problems "no input delay: $port" }
    }
}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin [lrange $error 1 end] {
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack eq "" || $slack > 1e20} { lappend problems "unconstrained endpoint: $pin" }
    }
}
verdict constrained $problems

# Case analysis of the sign-off modes, read last because it stops the
# gated clocks in shift mode
set sourced $::env(FLOW_SDC)
foreach file $::env(FLOW_SDC) {
    set channel [open $file]
    foreach {line path} [regexp -all -inline -line {^source (\S+)$} [read $channel]] { lappend sourced $path }
    close $channel
}
set text ""
foreach file [lsort [glob constraints/*.sdc]] {
    if {$file in $sourced} continue
    tee -quiet -variable read [list read_sdc $file]
    append text $read
}
verdict mode_sdc_names [unmatched $text]

# MACROS
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] { lappend keepout [$blockage getBBox] }
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed ([$inst getPlacementStatus])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} { lappend problems "$name is off the M4 track grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 7} { lappend problems "[llength $macros] SRAMs, 7 expected at K = 4" }
if {[catch {check_placement -verbose} result]} {
    lappend problems "check_placement: $result"
} elseif {$result ne "" && $result != 0} {
    lappend problems "check_placement: $result violations"
}
verdict macros_and_placement $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { lappend problems "$net: $result" }
}
verdict supplies $problems

puts "check_flow: [expr {$failures ? "$failures checks failed" : "all passed"}]"
exit [expr {$failures > 0}]
