source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and Vt, with its enable on
# scan_en. Scan inputs stay open until the chains are stitched by
# location after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "Flops without a scan twin: [lrange $left 0 9]" }
puts "Scan: $swapped flops swapped to SDFH"

report_stage 3_scan
save_stage 3_scan
