yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(CELL_MODELS)

# LOGIC AND FLOPS
# Every flavour that a netlist may hold, at one corner, since only the
# function is read
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $libs { read_liberty -ignore_miss_func -overwrite $lib }
write_verilog -noattr $out

# CLOCK GATES
# read_liberty leaves out the integrated clock gates. Each gets a latch
# that is open while CLK is low, as in the Liberty's statetable.
set gates {}
foreach lib $libs {
    set channel [open "| zcat -f $lib"]
    foreach {- name} [regexp -all -inline {cell \((ICG\w+)\)} [read $channel]] { dict set gates $name 1 }
    close $channel
}
set models [open $out a]
foreach name [dict keys $gates] {
    puts $models "
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
}
close $models
puts "cell models: [llength $libs] Liberty files, [dict size $gates] clock gates"
