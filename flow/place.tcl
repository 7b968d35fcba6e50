source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/stitch.tcl
load_stage 4_grid

# CHAINS AND PINS
# A first placement without pins gives the locations for the scan
# chains and the pins.
set density 0.62
global_placement -skip_io -density $density
stitch_scan_chains
source $flow_dir/pins.tcl
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density
source $::env(FLOW_SCRIPTS)/spares.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
report_stage 5_global
report_worst_slack -max
report_tns
save_stage 5_global
