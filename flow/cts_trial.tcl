# Clock trees on the placed design, measured before any timing repair
#
# The tree stage (cts.tcl) builds the trees on the placed design and saves
# them as 4_1_tree.odb ahead of its setup repair. This script reads that
# database and reports insertion and skew at every register and SRAM behind
# the core and tx root gates, with placement parasitics at SS. An earlier
# version built a simpler tree of its own on a copy of the placed design;
# it read 398 ps of core insertion where the tree stage gives about 320, so
# the trial now measures the tree that the flow keeps.

source $::env(FLOW_DIR)/lib.tcl

flow_read_db $build_dir/4_1_tree.odb
set ::clock_tree_built 1
flow_set_layers
flow_dont_use
# The tree is routed on M5 and above at 19 ohm/um, against the platform's
# 51 ohm/um estimate.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A clock net behind a root gate, through buffers and inverters
proc behind_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return 0
        }
        set driver [$output getInst]
        switch -glob [[$driver getMaster] getName] {
            ICG* {return 1}
            BUF* - CKINV* - INV* {set net [[$driver findITerm A] getNet]}
            default {return 0}
        }
    }
    return 0
}

# Insertion and skew at every register and macro behind each root gate
set arrivals {}
foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![string match {[SD]DF*} [$master getName]] && ![$master isBlock]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![behind_gate $net]} {
        continue
    }
    dict lappend arrivals [flow_net_domain $net] [get_property $pin arrival_max_rise]
}

set lines {}
foreach domain {core tx} {
    if {![dict exists $arrivals $domain]} {
        flow_fail "no sinks found behind the $domain root gate"
    }
    set values [dict get $arrivals $domain]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%-4s %5d sinks  insertion %6.1f ps (target %d)  skew %6.1f ps (target %d)  %s" \
        $domain [llength $values] $latest $insertion_target_ps $skew $skew_target_ps \
        [expr {$latest <= $insertion_target_ps && $skew <= $skew_target_ps ? "met" : "missed"}]]
}

set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
lappend lines "clock buffers $buffers"
flow_write_report cts_trial.txt [join $lines \n]
flow_write_report cts_trial_latency.txt [flow_capture {report_clock_latency -clocks {core_clk tx_clk}}]

