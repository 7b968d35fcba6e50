# PIXEL-PAIR PERIOD
# One set of files serves both speed grades. The sign-off configuration of
# each grade gives PIX_PERIOD_PS for its modes (841.7 ps at 1.188 GHz,
# 769.2 ps at 1.30 GHz); the base grade's period stands when none is given.
if {[info exists ::PIX_PERIOD_PS]} {
    set ::pix_period $::PIX_PERIOD_PS
} elseif {[info exists ::env(PIX_PERIOD_PS)]} {
    set ::pix_period $::env(PIX_PERIOD_PS)
} else {
    set ::pix_period 841.7
}
set ::ring_period 20000

# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
