# Shift constraints with the clock gates' test enable held, as sign-off's
# shift mode does; the gated flops then see no clock edge
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
