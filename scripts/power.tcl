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
puts [format "%-10s %10s %10s %10s %12s %12s" run internal switching leakage "cells (mW)" "macros (mW)"]
foreach run {full idle partial} {
    puts [format "%-10s %10.4f %10.4f %10.4f %12.4f %12.4f" $run {*}[lmap value [dict get $power $run] { expr {$value * 1e3} }]]
}

set full [lindex [dict get $power full] 3]
set failed [expr {$full <= 0.0}]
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
