set ::pix_period 841.7
set ::ring_period 20000
source constraints/rosella_dls.sdc

# SCAN CONTROLS
# The flow leaves scan_en and test_mode free, so that shift paths behind
# the clock gates get hold repair. From the pixel clock's input delay they
# also reach the ring flops, and those paths take the crossing bound.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]
