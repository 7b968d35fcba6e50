yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_DIR)

# LIBRARIES
# Logic maps to LVT alone. SLVT is left to the placer's repair, which
# swaps only the critical cells and so keeps SLVT under its share.
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [lmap name {fakeram7_256x32 fakeram_256x64 fakeram_256x128} { file join $lib_dir $name.lib }]

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --top $::env(TOP)]
foreach {name value} $::env(TOP_PARAMETERS) { lappend slang_args -G $name=$value }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
synth -flatten -booth -top $::env(TOP) -run :fine
synth -top $::env(TOP) -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Register names must survive for the equivalence check
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS AND LOGIC
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set lib_args {}
foreach lib $logic_libs { lappend lib_args -liberty $lib }
lappend lib_args -liberty $flop_lib
abc -script $::env(FLOW_SCRIPTS)/abc.script {*}$lib_args {*}$dont_use_args \
    -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1] -liberty [lindex $macro_libs 2]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
