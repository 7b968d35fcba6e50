source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every clock gate is taken out and its flops hang on the gate's clock
set removed 0
foreach inst [$block getInsts] {
    if {![get_property [sta::find_instance [$inst getName]] is_clock_gate]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock
    }
    odb::dbInst_destroy $inst
    incr removed
}

# Every cell that has an SLVT twin takes it, but for the spare cells,
# which are dont_touch
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
write_db $::env(CHECK_OUT)
puts "open_gates: $removed clock gates removed, $swapped cells swapped to SLVT, written to $::env(CHECK_OUT)"
