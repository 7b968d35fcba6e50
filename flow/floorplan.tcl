source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_physical
read_verilog $flow_dir/1_synth.v
link_design $top
set block [ord::get_db_block]

# OUTLINE
# Fixed at RTL freeze. The frozen RTL synthesized to 5,054 um2 of cells
# and 5,267 um2 of SRAMs (run R2), which at 54% utilization and a 1.3:1
# aspect need a core of 19,112 um2. Rounded to whole sites (0.054 um)
# across and row pairs (0.54 um) high, that is 157.626 x 121.500 um
# (19,152 um2), in a die of 159.786 x 123.660 um.
set core_width 157.626
set core_height 121.500
set cell_area [instance_area cells]
set macro_area [instance_area macros]
puts [format "2_floorplan: outline %.3f x %.3f um core, %.0f um2 cells and %.0f um2 SRAMs at %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# SRAMS
# The lookahead SRAMs stand along the north edge in data-flow order,
# in mirrored pairs whose pin edges face a shared channel. The
# upsampler SRAM stands at the east end, pins west.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc master_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set block_max [instances_of fakeram7_256x32]
set upsampler [instances_of fakeram_256x128]
set dilation [lsearch -all -inline -glob [instances_of fakeram_256x64] *dilat*]
set iterations [lsearch -all -inline -not -glob [instances_of fakeram_256x64] *dilat*]
if {[llength $block_max] != 1 || [llength $upsampler] != 1 || [llength $dilation] != 1 || ![llength $iterations]} {
    error "SRAMs not found as expected: block maximum {$block_max}, dilation {$dilation}, iterations {$iterations}, upsampler {$upsampler}"
}
set lookahead [concat $block_max $dilation $iterations]
puts "Lookahead SRAMs, west to east: $lookahead"

# Channels of 12 um leave room for the pin registers and about five hold
# buffers an input. The upsampler stands flush with the east edge, and
# its channel takes what is left.
set channel 12.0
set min_channel 10.0
set upsampler_in_row [expr {[llength $iterations] < 5}]
set row $lookahead
if {$upsampler_in_row} { lappend row $upsampler }
set row_width 0.0
foreach name $row { set row_width [expr {$row_width + [lindex [master_size $name] 0]}] }
set channels [expr {[llength $row] / 2}]
if {$row_width + $channels * $channel > $core_width} {
    set channel [expr {($core_width - $row_width) / $channels}]
}
if {$channel < $min_channel} {
    error [format "The SRAM row needs %.1f um and the core is %.1f um wide" \
        [expr {$row_width + $channels * $min_channel}] $core_width]
}

proc place_sram {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "  %-44s %-3s at (%.3f, %.3f)" $name $orientation $x $y]
}

# SRAM pins sit on the M4 tracks (48 nm pitch) when the lower edge does,
# so the top edge is rounded down to the track grid, inside the core.
proc below_top {top height} {
    expr {0.048 * floor(($top - $height) / 0.048 + 1e-6)}
}

set sram_height [lindex [master_size [lindex $row 0]] 1]
set channel_centres {}
set x $core_left
for {set i 0} {$i < [llength $row]} {incr i} {
    set name [lindex $row $i]
    lassign [master_size $name] width height
    set y [below_top $core_top $height]
    if {$name eq $upsampler} {
        set east [expr {$core_right - $width}]
        lappend channel_centres [expr {($x + $east) / 2}]
        place_sram $name $east $y R0
    } elseif {$i % 2 == 0} {
        place_sram $name $x $y MY
        set x [expr {$x + $width}]
    } else {
        lappend channel_centres [expr {$x + $channel / 2}]
        set x [expr {$x + $channel}]
        place_sram $name $x $y R0
        set x [expr {$x + $width}]
    }
}

# From K = 5 the upsampler stands below the east end of the row, 2 um
# under it, with its pins west and 10 um clear of the east pin edge.
if {!$upsampler_in_row} {
    lassign [master_size $upsampler] width height
    set east [expr {$core_right - $min_channel - $width}]
    place_sram $upsampler $east [below_top [expr {$core_top - $sram_height - 2}] $height] R0
    lappend channel_centres [expr {$east - $min_channel / 2}]
}
foreach name [concat $row $upsampler] {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "Channel centres: [lmap centre $channel_centres { format %.2f $centre }]"

# MONITOR KEEP-OUT
# 20 x 20 um for the process and thermal monitor, centred near
# (0.3 W, 0.3 H). It takes no cells and no wires on M1 to M4. Its lower
# and upper edges lie mid-row, so the obstruction leaves the rails of
# the rows above and below whole.
set keepout_size 20.0
set site_width 0.054
set row_height 0.27
set keepout_x [expr {$core_left + $site_width * round((0.3 * $core_width - $keepout_size / 2) / $site_width)}]
set keepout_y [expr {$core_bottom + $row_height * (round((0.3 * $core_height - $keepout_size / 2) / $row_height) + 0.5)}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
puts [format "Monitor keep-out: (%.3f %.3f) to (%.3f %.3f)" {*}$keepout]
create_blockage -region $keepout
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# MONITOR PATH
# The monitor's signals leave the keep-out southwards to the die edge
# on M3, in a path of 40 sites (60 M3 tracks) under the keep-out's
# centre. The block keeps cells and M1 to M3 out of it and crosses it on
# M4 and above. It lies between two pairs of M5 stripes, so no supply
# via stack stands in it.
set path_width [expr {40 * $site_width}]
set path_x [expr {$core_left + $site_width * round(($keepout_x + $keepout_size / 2 - $path_width / 2 - $core_left) / $site_width)}]
set path [list $path_x 0.0 [expr {$path_x + $path_width}] $keepout_y]
puts [format "Monitor path: (%.3f %.3f) to (%.3f %.3f)" {*}$path]
create_blockage -region [list $path_x $core_bottom [expr {$path_x + $path_width}] $keepout_y]
set path_dbu [lmap value $path { expr {round($value * $dbu)} }]
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$path_dbu
}

# ROWS AND TAPS
# The placer's row cutting sees macros only, so the rows are cut at the
# edges of the keep-out and the path here. Rows keep 2 um from every
# SRAM, and each piece gets a tap at both ends.
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach area [list $keepout_dbu $path_dbu] {
        lassign $area left bottom right top
        if {[$box yMax] > $bottom && [$box yMin] < $top} { lappend cuts [list $left $right] }
    }
    if {![llength $cuts]} continue
    set left [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
    set right [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 1 }]]
    set site [$row getSite]
    set pitch [$site getWidth]
    set sites [$row getSiteCount]
    set west_sites [expr {($left - [$box xMin]) / $pitch}]
    set east_first [expr {($right - [$box xMin] + $pitch - 1) / $pitch}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $east_first * $pitch}] [$box yMin] \
        $orient HORIZONTAL [expr {$sites - $east_first}] $pitch
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# PINS
# West and east pins are on M4, north pins on M5. The pixel clock enters
# over the channel nearest the middle of the north edge. East pins stay
# below the SRAMs that stand at that edge.
set middle [expr {$die_width / 2}]
set clock_x [lindex $channel_centres 0]
foreach centre $channel_centres {
    if {abs($centre - $middle) < abs($clock_x - $middle)} { set clock_x $centre }
}
set sram_bottom [expr {$core_top - $sram_height}]
set east_top [expr {$upsampler_in_row ? [[[$block findInst $upsampler] getBBox] yMin] / double($dbu) : $sram_bottom}]
set half [expr {$die_height / 2}]

proc pin_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }

# The constraints go to a file, which placement reads again
set pins [open $flow_dir/pins.tcl w]
puts $pins [list set_io_pin_constraint -pin_names [pin_names {la_*}] -region [format "left:%.3f-%.3f" $half [expr {$sram_bottom - 2}]]]
puts $pins [list set_io_pin_constraint -pin_names [pin_names {dp_*}] -region [format "left:%.3f-%.3f" 2 $half]]
puts $pins [list set_io_pin_constraint -pin_names [pin_names {front_* rear_*}] -region [format "right:%.3f-%.3f" 2 [expr {$east_top - 2}]]]
puts $pins [list set_io_pin_constraint -pin_names clk_pix -region [format "top:%.3f-%.3f" [expr {$clock_x - 1}] [expr {$clock_x + 1}]]]
puts $pins [list set_io_pin_constraint -pin_names [pin_names {ring_* clk_ring rst_pix_n rst_ring_n scan_* test_mode}] \
    -region [format "top:%.3f-%.3f" 4 [expr {$die_width - 4}]]]
puts $pins [list place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2]
close $pins
source $flow_dir/pins.tcl

report_stage 2_floorplan
save_stage 2_floorplan
