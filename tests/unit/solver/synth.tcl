# Quick solver synthesis at SS, shaped like the block flow's synthesis
yosys -import

set rtl $::env(REPO)/rtl
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

read_slang --top solver $rtl/solver.sv $rtl/solver_multiplier.sv $rtl/solver_divider.sv \
    $rtl/solver_adder.sv $rtl/solver_increment.sv
hierarchy -check -top solver
synth -top solver -flatten -run :fine
opt_clean -purge
synth -top solver -run fine:check -noabc
splitnets
# registers keep their RTL names
yosys {rename -wire -move-to-cell t:$_*FF*}

dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt -purge

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set liberty_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE* FILLER* DECAP* TAPCELL*} {
    lappend dont_use_args -dont_use $cell
}
abc -D 889 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Yosys check flags the output-port flops of a standalone solver as undriven
# after ABC, although the written netlist drives them, so the netlist is
# checked on its own afterwards.
tee -o $out/check.txt check

tee -o $out/solver_stat.txt stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $out/solver_synth.v
