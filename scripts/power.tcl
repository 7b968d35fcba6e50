source $::env(FLOW_SCRIPTS)/setup.tcl
set corner $::env(CHECK_CORNER)
foreach file [liberty_files $corner] { read_liberty $file }
read_db $::env(CHECK_ODB)
set_parasitics

# PARASITICS
# A routed database's SPEF goes ahead of the constraints, whose port
# budgets count from the built tree's mean arrival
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

# ACTIVITY PERIOD
# A clock pin that the activity leaves out takes the constraints' period,
# and a register output is held to one toggle a cycle of it, so each run
# must come from the bench at that period. The bench rounds half the
# period to a whole picosecond, and the window cuts a toggle or two.
set period [get_property [get_clocks clk_pix] period]
set failed 0
set run_periods {}
foreach {run saif names} $::env(CHECK_ACTIVITY) {
    set source [open $saif]
    set duration ""
    set toggles ""
    while {$toggles eq "" && [gets $source line] >= 0} {
        regexp {^\(DURATION ([0-9]+)\)} $line -> duration
        regexp {^\(clk_pix \(T0 [0-9]+\) \(T1 [0-9]+\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $line -> toggles
    }
    close $source
    if {$duration eq "" || $toggles eq "" || $toggles == 0} {
        puts "power: FAIL $saif gives no duration or no clk_pix toggles"
        set failed 1
        continue
    }
    set run_period [expr {2.0 * $duration / $toggles}]
    lappend run_periods [format "%s %.1f ps" $run $run_period]
    if {abs($run_period - $period) > 0.005 * $period} {
        puts [format "power: FAIL clk_pix has a period of %.1f ps in the constraints and %.1f ps in the activity of run %s (%s)" \
            $period $run_period $run $saif]
        set failed 1
    }
}

# STANDARD-CELL POWER OF EACH RUN
# design_power gives internal, switching, leakage and total for the
# design and then for the sequential, combinational, clock, macro and
# pad groups. The macros and pads are taken out.
set power {}
foreach {run saif names} $::env(CHECK_ACTIVITY) {
    read_saif -scope $::env(TOP) $saif
    source $names
    set groups [sta::design_power [sta::cmd_scene]]
    set cells {}
    foreach column {0 1 2 3} {
        lappend cells [expr {[lindex $groups $column] - [lindex $groups [expr {16 + $column}]] - [lindex $groups [expr {20 + $column}]]}]
    }
    dict set power $run [list {*}$cells [lindex $groups 19]]
}

# REPORT
puts "power: database $::env(CHECK_ODB)"
puts "power: netlist simulated $::env(CHECK_NETLIST)"
puts "power: parasitics $parasitics, corner $corner, constraints $::env(CHECK_SDC)"
puts "power: activity from the testbench's windows: $::env(CHECK_WINDOWS)"
puts [format "power: grade %s, clk_pix %.1f ps in the constraints, in the activity %s" $::env(CHECK_GRADE) $period [join $run_periods {, }]]
puts [format "%-10s %10s %10s %10s %12s %12s" run internal switching leakage "cells (mW)" "macros (mW)"]
foreach run {full idle partial} {
    puts [format "%-10s %10.4f %10.4f %10.4f %12.4f %12.4f" $run {*}[lmap value [dict get $power $run] { expr {$value * 1e3} }]]
}

set full [lindex [dict get $power full] 3]
if {$full <= 0.0} { set failed 1 }
puts [format "%-24s %12s %12s %8s" ratio measured limit verdict]
foreach {run limit} {idle 15.0 partial 60.0} {
    set share [expr {$full > 0.0 ? 100.0 * [lindex [dict get $power $run] 3] / $full : 100.0}]
    set pass [expr {$share <= $limit}]
    if {!$pass} { set failed 1 }
    puts [format "%-24s %11.2f%% %11.1f%% %8s" "$run / full" $share $limit [expr {$pass ? "pass" : "FAIL"}]]
}
if {$failed} {
    puts "power: FAIL"
    exit 1
}
puts "power: pass"
