# Trial clock tree on a copy of the placed design, for insertion and skew

source $::env(FLOW_DIR)/lib.tcl

flow_read_db $build_dir/3_place.odb
flow_read_sdc $::env(SDC_FUNC)
flow_set_layers
flow_dont_use

# The platform's clock wire estimate is 51 ohm/um, while the tree will be
# routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, so they are taken off and hung on the register
# tree afterwards.
set block [ord::get_db_block]
set macros {}
foreach macro [flow_macros] {
    set iterm [$macro findITerm clk]
    lappend macros $macro
    $iterm disconnect
}

# Own trunks: one strong buffer at the clock pin drives the wire to the root
# cells. Left to the tree builder, the core trunk took 130 ps, with the long
# wire on the port's own driver.
proc build_trunk {port} {
    global block trunk_buffer
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set trunk [odb::dbNet_create $block "${port}_trunk"]
    $trunk setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "${port}_trunk_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
build_trunk core_clk
build_trunk tx_clk

# Trees start at the root gates, and at the test muxes where there is no
# gate, so the trunks stay as built.
set roots {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match AO22* $cell] && [regexp {^u_(orx|cfg)_root\.} [$inst getName]]} {
        lappend roots [[[$inst findITerm Y] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -clk_nets $roots

# A leaf buffer drives flop clock pins, and its clock comes through a root gate.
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

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[SD]DF*} [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {$drives_flops && [behind_gate $net] && [flow_net_domain $net] eq "core"} {
        lappend leaves $inst
    }
}
if {[llength $leaves] == 0} {
    flow_fail "no leaf buffer of the core tree found"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the nearest leaf buffer. Its 25 fF pin on a leaf net made it arrive
# about 100 ps after the flops.
set index 0
foreach macro $macros {
    set pin [[$macro findITerm clk] getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clkbuf_$index"]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "sram_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    incr index
}

detailed_placement -max_displacement $dpl_max_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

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

write_db $build_dir/4_cts_trial.odb
