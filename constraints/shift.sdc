set ::pix_period 10000
set ::ring_period 10000

# Shift mode holds test_mode high and leaves scan_en free. Held at 1,
# scan_en reaches the SE pin of every clock gate, and OpenSTA then
# disables the gate's CLK to GCLK arcs but the falling one (the kit's
# ICG model, report_disabled_edges gives "constant SE=1"), so no rising
# edge reaches the 13,345 endpoints behind the gates. With scan_en free,
# the functional paths are timed at the shift period as well.
set_case_analysis 1 [get_ports test_mode]
