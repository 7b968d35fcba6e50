set ::pix_period 10000
set ::ring_period 10000

# Shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
