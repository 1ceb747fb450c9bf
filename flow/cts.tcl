# Clock trees, cfg latency match, then setup repair at SS

source $::env(FLOW_DIR)/lib.tcl

flow_read_db $build_dir/3_place.odb
flow_read_sdc $::env(SDC_FUNC)
flow_set_layers
flow_dont_use

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M5 and above at 19 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set macros [flow_macros]
foreach macro $macros {
    [$macro findITerm clk] disconnect
}

# Trunks
# One strong buffer at the clock pin drives the wire to the root cells. Left
# to the tree builder, the core trunk took 130 ps with the long wire on the
# port's own driver.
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
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
build_trunk core_clk
build_trunk tx_clk

# Trees below the root gates of core and tx and the test muxes of orx and cfg
set roots {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match AO22* $cell] && [regexp {^u_(orx|cfg)_root\.} [$inst getName] -> domain]} {
        lappend roots [[[$inst findITerm Y] getNet] getName]
        set root_net($domain) [[$inst findITerm Y] getNet]
    }
}
if {[llength $roots] != 4} {
    flow_fail "expected four tree roots, found [llength $roots]: $roots"
}

# orx root split
# The placer puts the orx capture control near the sequencer in the east
# and the port registers and FIFO at the west edge. The tree builder then
# clones the root mux for the second group of sinks and builds no tree under
# the clone, since it is not in the list (run r09: 307 flops on one net,
# 857 ps of slew). So each half of the die gets its own root buffer here.
proc split_root {net} {
    global block cts_root_buffer
    set location [[[$net getFirstOutput] getInst] getLocation]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set groups {west {} east {}}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set side [expr {[lindex [[$iterm getInst] getLocation] 0] < $middle ? "west" : "east"}]
        dict lappend groups $side $iterm
    }
    set nets {}
    dict for {side iterms} $groups {
        if {[llength $iterms] == 0} {
            continue
        }
        set name "[$net getName]_$side"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] "${name}_buffer"]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend nets $name
    }
    return $nets
}
set orx_root [lsearch -exact $roots [$root_net(orx) getName]]
set roots [lreplace $roots $orx_root $orx_root {*}[split_root $root_net(orx)]]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -clk_nets $roots

# Any other clone of a root would be left without a tree
foreach net [$block getNets] {
    if {[string match clonenet* [$net getName]]} {
        flow_fail "the tree builder cloned a root driver onto [$net getName], which has no tree"
    }
}

# A leaf buffer drives flop clock pins behind a root gate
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

# SRAM clock buffers
# Each SRAM gets a buffer beside its clock pin, fed from the net above the
# nearest leaf buffer. Its 25 fF pin on a leaf net made it arrive about
# 100 ps after the flops.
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

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the flops and SRAMs of a domain, at the slow corner
proc mean_arrival {domain} {
    set sum 0.0
    set count 0
    foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {![string match {[SD]DF*} [$master getName]] && ![$master isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [flow_net_domain $net] ne $domain} {
            continue
        }
        if {$domain in {core tx} && ![behind_gate $net]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        flow_fail "no clock sinks found in $domain"
    }
    expr {$sum / $count}
}

# cfg latency match
# cfg and core share a PLL at 2:1, so their crossing registers see each
# other's skew. The cfg tree is small and arrives early, so delay cells go in
# at its root until the mean arrivals agree.
proc insert_after {net master name} {
    global block
    set driver [$net getFirstOutput]
    set location [[$driver getInst] getLocation]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

set cfg_root ""
foreach inst [$block getInsts] {
    if {[string match AO22* [[$inst getMaster] getName]] && [string match u_cfg_root.* [$inst getName]]} {
        set cfg_root [[$inst findITerm Y] getNet]
    }
}
set core_mean [mean_arrival core]
set cfg_mean [mean_arrival cfg]
set added 0
while {$core_mean - $cfg_mean > $cfg_match_ps && $added < $cfg_delay_cells_max} {
    insert_after $cfg_root $cfg_delay_cell "cfg_clk_delay_$added"
    incr added
    detailed_placement -max_displacement $dpl_max_displacement
    estimate_parasitics -placement
    set cfg_mean [mean_arrival cfg]
}
set lines [list [format "core mean arrival %.1f ps  cfg mean arrival %.1f ps  delay cells %d" $core_mean $cfg_mean $added]]

# Constraints again, so that port budgets count from the built tree
flow_read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
lappend lines "tree       [flow_slack_summary]"
write_db $build_dir/4_1_tree.odb

# Setup repair
# Setup is repaired with the slow corner alone. With both corners loaded the
# same repair made no progress in 20 minutes. Hold follows in a session of
# its own.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
detailed_placement -max_displacement $dpl_max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
lappend lines "repaired   [flow_slack_summary]"
flow_write_report cts.txt [join $lines \n]
puts [join $lines \n]
flow_write_report cts_paths.txt [flow_capture {
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
}]

write_db $build_dir/4_1_cts.odb
