# Synthesis of flow/synth.tcl with the hierarchy kept, for cells and area by unit
yosys -import

source $::env(FLOW_DIR)/settings.tcl

set top $::env(TOP)
set out $::env(SIZE_DIR)
set libs $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)
set flat_netlist $::env(FLAT_NETLIST)
set threads $::env(SIZE_THREADS)

foreach lib [concat $libs $macro_libs] {
    read_liberty -lib $lib
}

read_slang --threads $threads --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# same steps as the flow, without -flatten
synth -top $top -run :fine
opt_clean -purge
synth -top $top -run fine:check -noabc
tee -q -o $out/kind_stat.json stat -json

# The flow's renaming of registers after output ports is left out. Here
# those registers sit inside the units, away from the top's ports.
splitnets
yosys rename -wire -move-to-cell t:\$_*FF*

dfflibmap -liberty $::env(FLOP_LIB) {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt -purge

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
abc -D [expr {round($core_period_ps)}] -constr $constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_vt_tag H -locell TIELOx1_ASAP7_75t_$flop_vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt_tag A Y
opt_clean -purge
check -assert

write_verilog -noattr -noexpr -nohex -nodec $out/hier_synth.v

# Statistics by module. stat -top stopped with an uncaught exception on
# this design (Yosys 0.69), so the report adds up the modules itself.
set macro_args [concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $out/hier_stat.json stat -json {*}$liberty_args {*}$macro_args

# the same netlist flattened, less the cells whose loads all lay outside
# their unit
flatten
opt_clean -purge
tee -q -o $out/unloaded_stat.json stat -json {*}$liberty_args {*}$macro_args

# the flow's flat netlist, for comparison
design -reset
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib $lib
}
read_verilog $flat_netlist
hierarchy -check -top $top
tee -q -o $out/flat_stat.json stat -json {*}$liberty_args {*}$macro_args
