# Stand-alone synthesis of the datapath at the SS corner, one threshold voltage

set repo $::env(REPO)
set work $::env(WORK)
set taps $::env(TAPS)
set vt $::env(VT)
set suffix [dict get {RVT R LVT L SLVT SL} $vt]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set cell_libs [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeram7_64x256.lib]

foreach lib [concat $cell_libs $macro_libs] {
    yosys read_liberty -lib $lib
}

set sources {}
foreach name {datapath tx_buffer obs_buffer tap_table fold_unit fit_accumulators stream_output sram_256x128 sram_256x32 sram_64x256} {
    lappend sources $repo/rtl/$name.sv
}
yosys read_slang --top datapath -G TAPS=$taps {*}$sources
yosys hierarchy -check -top datapath

yosys synth -top datapath -flatten -booth -run :fine
yosys opt_clean -purge
yosys synth -top datapath -run fine:check -noabc -extra-map +/choices/kogge-stone.v

yosys splitnets
yosys rename -wire t:\$_*FF*

yosys dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
yosys opt -purge

set constr $work/abc_$vt.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
yosys abc -D $::env(ABC_DELAY) -constr $constr {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DHL* -dont_use DLL* -dont_use TIE*

yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
yosys opt_clean -purge
yosys check -assert

set macro_args {}
foreach lib $macro_libs {
    lappend macro_args -liberty $lib
}
yosys tee -o $work/synth_stat_t${taps}_$vt.txt stat {*}$liberty_args {*}$macro_args
yosys write_verilog -noattr -noexpr -nohex -nodec $work/datapath_t${taps}_$vt.v
