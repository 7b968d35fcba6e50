# CLOCKS
create_clock -name clk_pix -period $::pix_period [get_ports clk_pix]
create_clock -name clk_ring -period $::ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_pix]
set_clock_uncertainty -setup 400 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_pix clk_ring}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The hand-off timing views leave the driver out, since the level above
# times its own nets into the ports.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival clk_pix]
set ring_outside [at_mean_arrival clk_ring]

# lookahead and display streams, west
set_input_delay {*}$pix_outside -max 380 [get_ports {la_* dp_*}]
set_input_delay {*}$pix_outside -min 0 [get_ports {la_* dp_*}]

# front and rear outputs, east
set_output_delay {*}$pix_outside -max 340 [get_ports front_*]
set_output_delay {*}$pix_outside -min 0 [get_ports front_*]
set_output_delay {*}$pix_outside -max 420 [get_ports rear_*]
set_output_delay {*}$pix_outside -min 0 [get_ports rear_*]

# register ring, north
set_input_delay {*}$ring_outside -max 8000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 8000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains, north; chain 15 is the ring chain
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pix_outside -max 300 $pix_scan_in
set_input_delay {*}$pix_outside -min 0 $pix_scan_in
set_output_delay {*}$pix_outside -max 300 $pix_scan_out
set_output_delay {*}$pix_outside -min 0 $pix_scan_out
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# scan controls, north
set_input_delay {*}$pix_outside -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$pix_outside -min 0 [get_ports {scan_en test_mode}]

# RESETS
# Both resets are asynchronous at the pins and meet a synchronizer first.
# They keep an upper bound from the pin and lose the hold check.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]

# CROSSINGS
# The clocks are asynchronous. Every bound is 750 ps, below one pixel-pair
# period at either speed grade. Levels cross through the first stage of a
# two-flop synchronizer, and the snapshot's holding register is read on
# clk_pix only while its request is synchronized high. Each such path
# keeps an upper bound and loses the hold check.
set ring_to_pix [get_pins {u_snapshot.u_request_sync.stage1*/D u_snapshot.u_align_seen_sync.stage1*/D}]
set pix_to_ring [get_pins {u_snapshot.u_acknowledge_sync.stage1*/D u_snapshot.u_need_sync.stage1*/D u_snapshot.u_align_sync.stage1*/D}]
set holding [get_cells u_snapshot.hold_*]

# ring to pixel synchronizers
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_pix
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_pix

# pixel to ring synchronizers
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk_pix] -to $pix_to_ring
set_false_path -hold -from [get_clocks clk_pix] -to $pix_to_ring

# snapshot holding register to the pixel-side shadow registers
set_max_delay 750 -ignore_clock_latency -from $holding -to [get_clocks clk_pix]
set_false_path -hold -from $holding -to [get_clocks clk_pix]

# alignment causes, held on clk_pix and loaded into STATUS on clk_ring
# only in the ring cycle that sees the toggle's change; the holding
# flops change with the toggle alone, two ring cycles before
set status_causes [get_pins {u_ring_node.alignment_causes*/D}]
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk_pix] -to $status_causes
set_false_path -hold -from [get_clocks clk_pix] -to $status_causes
