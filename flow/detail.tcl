source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 5_global

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage 6_placed

# Channel use between facing SRAMs, which should hold only pin registers
# and their hold buffers
set block [ord::get_db_block]
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set top [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    if {$right - $left < 5 * [$block getDbUnitsPerMicron]} continue
    set area 0
    set count 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        incr count
    }
    puts [format "Channel %.1f to %.1f um: %d cells, %.0f%% of its area" \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] $count \
        [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]]
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
save_stage 6_placed
