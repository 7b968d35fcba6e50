source $::env(FLOW_SCRIPTS)/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# One corner a session, since a second corner's delays would leak into
# this corner's view.
read_libraries $corner
read_db $flow_dir/9_final.odb
read_spef $flow_dir/9_final.spef

# The view is written without the ports' driving cells, which the level
# above supplies with its own nets.
set ::timing_views 1
foreach file {constraints/func.sdc constraints/rosella_dls.sdc} { read_sdc $file }

set name [string tolower $corner]
write_timing_model -library_name rosella_dls_$name -cell_name rosella_dls $views/rosella_dls_$name.lib
puts "views: $views/rosella_dls_$name.lib"

# Corner-independent views come with the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rosella_dls.lef
    write_verilog $views/rosella_dls.v
    write_sdc -no_timestamp $views/rosella_dls.sdc
    puts "views: $views/rosella_dls.lef, rosella_dls.v, rosella_dls.sdc"
}
