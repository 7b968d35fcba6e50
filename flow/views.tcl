source $::env(FLOW_SCRIPTS)/setup.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1

# One corner a session, since a second corner's delays would leak into
# this corner's model
read_libraries $corner
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# FUNCTIONAL CONSTRAINTS
# The model is written without the ports' driving cells, which the level
# above supplies with its own nets
set ::timing_views 1
# The files are the functional mode's of the sign-off configuration
if {[llength $::env(VIEW_SDC_FILES)] == 0} { error "views: no functional constraints given" }
foreach file $::env(VIEW_SDC_FILES) { read_sdc $file }
report_slack views_$corner

# TIMING MODEL
set name [string tolower $corner]
write_timing_model -library_name ${top}_$name -cell_name $top $::env(VIEWS_LIB)
puts "views: $::env(VIEWS_LIB) at $corner, from $::env(VIEWS_ODB) and $::env(VIEWS_SPEF)"
