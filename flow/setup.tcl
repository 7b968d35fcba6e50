set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Cells come in LVT and SLVT. RVT buffers and inverters are read for the
# port driver of the constraints and for the hold ECO, which swaps a
# driver to its RVT twin and places RVT fill beside it.
set vt_flavours {L SL}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

proc liberty_files {corner} {
    global platform
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
    foreach macro $::macro_masters { lappend files $lib_dir/$macro.lib }
    return $files
}

# From the clock tree on, repair sees the slow and the fast corner
# together. The SRAMs have one view, which serves both.
proc read_libraries {{corners SS}} {
    if {[llength $corners] == 1} {
        foreach file [liberty_files $corners] { read_liberty $file }
        return
    }
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach file [liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
    }
}

proc read_physical {} {
    global platform vt_flavours macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
}

# PARASITICS
# M8 and M9 have no resistance in the platform, which stops any drop
# analysis; they get the values of the extraction rules.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ROUTING LAYERS
# Signals on M2 to M7, clocks from M4; M8 and M9 carry only the grid
proc set_routing {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

proc read_constraints {} {
    foreach file $::env(FLOW_SDC) { read_sdc $file }
}

proc load_stage {name {corners SS}} {
    read_libraries $corners
    read_db $::flow_dir/$name.odb
    set_parasitics
    set_routing
    read_constraints
    set_dont_use $::dont_use
}

# Cells added by repair and placement get their supplies by the rules
# that the grid stage stored in the database
proc save_stage {name} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
    write_db $::flow_dir/$name.odb
}

# Cell area in um2 over the block's instances, macros apart
proc instance_area {{kind cells}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] != ($kind eq "macros") || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells [instance_area cells]
    set macros [instance_area macros]
    set count 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr count
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    puts [format "%s: %d cells (%.1f%% SLVT), cell area %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $name $count [expr {100.0 * $slvt / max($count, 1)}] $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Setup and hold at each corner, in ps
proc report_slack {name} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, TNS %.0f ps" $name $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
