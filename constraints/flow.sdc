# The layout is closed at the faster grade's period
set ::pix_period 769.2
set ::ring_period 20000
source constraints/rosella_dls.sdc

# SCAN CONTROLS
# The flow leaves scan_en and test_mode free, so that shift paths behind
# the clock gates get hold repair. From the pixel clock's input delay they
# also reach the ring flops. Those paths are bounded by one shift cycle,
# because the input delay counts from the pixel tree's mean arrival
# (300 to 450 ps at SS), which the crossing bound of 750 ps can't hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]

# On the pixel clock the scan controls get two cycles for setup. The
# exception is the flow's alone: sign-off's constraints have none, hold
# the controls constant in the functional mode and time every path from
# them at the shift period (10 ns) in the shift mode, which bounds them.
# At 769.2 ps a single cycle made scan_en the flow's worst path and took
# repair away from the functional paths. Hold keeps its edge.
set_multicycle_path -setup 2 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_pix]
set_multicycle_path -hold 1 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_pix]

# INPUT HOLD MARGIN
# The flow asks 20 ps more hold of every input that reaches a register
# than sign-off does. In run R2 detailed routing took about 10 ps from
# the stream inputs' paths and the flow's extracted timing read 3.6 ps
# better than sign-off's, which left seven dp_data paths 4.9 ps short at
# FF. In run R4 the scan inputs, which had no margin, kept the block's
# worst hold (+3.9 ps at FF in both modes).
if {![info exists ::input_hold_margin]} { set ::input_hold_margin 20 }
set hold_margin [expr {-$::input_hold_margin}]

# pixel clock: streams, scan inputs and the scan controls
set_input_delay {*}$pix_outside -min $hold_margin [get_ports {la_* dp_*}]
set_input_delay {*}$pix_outside -min $hold_margin $pix_scan_in
set_input_delay {*}$pix_outside -min $hold_margin [get_ports {scan_en test_mode}]

# ring clock: ring inputs and the ring chain's scan input
set_input_delay {*}$ring_outside -min $hold_margin [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min $hold_margin [get_ports {scan_in[15]}]

# The resets get none, since their paths end on synchronizers and carry
# no hold check (constraints/rosella_dls.sdc)
