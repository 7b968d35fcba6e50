source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $::env(CHECK_ODB)

# Taps, fill and other cells without a Liberty function stay out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && [get_lib_cells -quiet */$name] eq "" && $name ni $physical} { lappend physical $name }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) from $::env(CHECK_ODB), without [join $physical {, }]"
