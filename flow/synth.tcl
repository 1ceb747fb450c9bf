yosys -import

source $::env(FLOW_DIR)/settings.tcl

set top $::env(TOP)
set out $::env(OUT_DIR)
set libs $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)

# kit cells that the RTL instantiates, and the macros, as black boxes
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib $lib
}

read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

synth -top $top -flatten -run :fine
opt_clean -purge

# Adders go through alumacc and the generic techmap, not the kit's full
# adder cells, so that ABC can restructure the carry chains for delay.
synth -top $top -run fine:check -noabc

# registers keep their RTL names
splitnets
yosys rename -wire -move-to-cell t:\$_*FF*

# A register that drives an output port directly takes the port's name, as
# in s_axil_rdata[26]. Extracted parasitics then name the port net's nodes
# like the register's pins (s_axil_rdata[26]:6), and a SPEF reader takes them
# for the register. Such registers become s_axil_rdata_q[26]; rename stops
# the run if that name is taken.
yosys tee -q -o $out/reports/synth_ports.txt select -list $top/o:*
yosys tee -q -o $out/reports/synth_cells.txt select -list $top/c:*
proc read_names {path} {
    set file [open $path]
    set names {}
    foreach line [split [string trim [read $file]] \n] {
        lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
    close $file
    return $names
}
set output_ports [read_names $out/reports/synth_ports.txt]
if {[llength $output_ports] == 0} {
    error "no output ports listed"
}
yosys cd $top
set renamed 0
foreach cell [read_names $out/reports/synth_cells.txt] {
    if {[regexp {^([^\[]+)(\[[0-9]+\])?$} $cell -> base index] && $base in $output_ports} {
        yosys rename $cell "${base}_q$index"
        incr renamed
    }
}
yosys cd ..
puts "registers renamed away from port names: $renamed"

# Flops map to DFFHQN only, because the scan swap to SDFH must keep the
# function and SDFH has no Q output.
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

# constants and port feedthroughs
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_vt_tag H -locell TIELOx1_ASAP7_75t_$flop_vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt_tag A Y
opt_clean -purge
check -assert

set macro_args [concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
