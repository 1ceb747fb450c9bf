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
# shift_clk reaches the four test muxes across the die. With the port's own
# driver on that wire the muxes saw 0.40 to 0.46 ns of slew in run r10, and
# the sign-off found the port with no buffer ahead of its logic.
build_trunk shift_clk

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

# Clusters of up to 25 flops on a BUFx12 take one level off the core tree,
# which had six levels above clusters of 20 on a BUFx8.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $roots \
    -sink_clustering_enable -sink_clustering_buffer $cts_sink_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Any other clone of a root would be left without a tree
foreach net [$block getNets] {
    if {[string match clonenet* [$net getName]]} {
        flow_fail "the tree builder cloned a root driver onto [$net getName], which has no tree"
    }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock net behind a root gate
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

# Core tree buffers by depth below the root gate
set core_gate [$block findInst u_core_root.u_gate.u_icg]
if {$core_gate eq "NULL"} {
    flow_fail "no core root gate"
}
set tree_buffers {}
set pending [list [[$core_gate findITerm GCLK] getNet] 1]
while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        # dummy loads have no output net
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        dict lappend tree_buffers $depth $inst
        lappend pending $output [expr {$depth + 1}]
    }
}
set core_target [mean_arrival core]

# SRAM clock feeds
# Each SRAM gets a buffer at its clock pin, fed by a chain of repeaters from
# a tap buffer that sits beside a tree buffer and shares its input. The chain
# runs along x at the tap's height and then along y at the pin, which lies on
# a channel. Hung directly on a leaf's input net, the SRAMs came last and
# their long wires slowed the leaves around them.
proc build_feed {index group beside} {
    global block sram_tap_buffer sram_repeater sram_clock_buffer sram_repeater_span
    lassign [group_point $group] x1 y1
    lassign [$beside getLocation] x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set span [expr {round($sram_repeater_span * [$block getDbUnitsPerMicron])}]
    set stages [expr {max(1, int(ceil(double($length) / $span)))}]
    set cells {}
    set net [[$beside findITerm A] getNet]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set master $sram_repeater
        if {$stage == 0} {
            set master $sram_tap_buffer
        } elseif {$stage == $stages} {
            set master $sram_clock_buffer
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clkbuf_${index}_$stage"]
        set output [odb::dbNet_create $block "sram_clknet_${index}_$stage"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set net $output
    }
    foreach macro $group {
        [$macro findITerm clk] connect $net
    }
    return $cells
}

proc remove_feed {group cells} {
    foreach macro $group {
        [$macro findITerm clk] disconnect
    }
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# Middle of the clock pins of a group
proc group_point {group} {
    set x 0
    set y 0
    foreach macro $group {
        set box [[$macro findITerm clk] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

proc nearest {insts point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# SRAM pairs
# Banks stand in pairs with their clock pins a channel apart, so the two
# SRAMs of a pair share one feed. That halves the taps on the tree.
set groups {}
set left $macros
while {[llength $left] > 0} {
    set left [lassign $left first]
    set group [list $first]
    lassign [group_point $group] x y
    foreach macro $left {
        lassign [group_point [list $macro]] mx my
        if {abs($mx - $x) + abs($my - $y) <= $sram_pair_distance * [$block getDbUnitsPerMicron]} {
            lappend group $macro
            set left [lsearch -all -inline -not -exact $left $macro]
            break
        }
    }
    lappend groups $group
}

# Tap depth
# Every group is tried beside the nearest tree buffer of each depth in
# sram_tap_depths, all groups at once, and keeps the feed whose latest SRAM
# arrival is closest to the mean of the core flops.
proc latest_arrival {group} {
    set latest 0.0
    foreach macro $group {
        set latest [expr {max($latest, [get_property [sta::find_pin "[$macro getName]/clk"] arrival_max_rise])}]
    }
    return $latest
}

# Banks written by flops at the mean arrival need about 50 ps of hold at
# their inputs (the SRAM views, typical-only), and in run r15 the tap table
# and transmit banks 6 and 7 took about 650 of the 2,063 func hold buffers.
# Their inputs had 180 to 350 ps of setup to spare, so their feeds aim
# that much earlier than the flops.
proc group_advance {group} {
    global sram_clock_advance
    set advance 0.0
    foreach macro $group {
        if {[dict exists $sram_clock_advance [$macro getName]]} {
            set advance [expr {max($advance, [dict get $sram_clock_advance [$macro getName]])}]
        }
    }
    return $advance
}

set trials {}
foreach depth $sram_tap_depths {
    if {![dict exists $tree_buffers $depth]} {
        flow_fail "the core tree has no buffers at depth $depth"
    }
    set feeds {}
    set index 0
    foreach group $groups {
        set beside [nearest [dict get $tree_buffers $depth] [group_point $group]]
        lappend feeds $group [build_feed $index $group $beside]
        incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach {group cells} $feeds {
        set arrival [latest_arrival $group]
        set target [expr {$core_target - [group_advance $group]}]
        dict lappend trials $index [list [expr {abs($arrival - $target)}] $depth $arrival]
        remove_feed $group $cells
        incr index
    }
}

set lines {}
set index 0
foreach group $groups {
    lassign [lindex [lsort -real -index 0 [dict get $trials $index]] 0] miss depth arrival
    set cells [build_feed $index $group [nearest [dict get $tree_buffers $depth] [group_point $group]]]
    set names [lmap macro $group {$macro getName}]
    lappend lines [format "SRAM feed %s: tap depth %d, %d buffers, trial arrival %.1f ps, target %.1f ps" [join $names ", "] $depth [llength $cells] $arrival \
        [expr {$core_target - [group_advance $group]}]]
    incr index
}
detailed_placement -max_displacement $dpl_max_displacement
estimate_parasitics -placement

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
lappend lines [format "core mean arrival %.1f ps  cfg mean arrival %.1f ps  delay cells %d" $core_mean $cfg_mean $added]

# OCC flops behind delay cells
# The OCC counter and the scan_en synchronizers of core and tx run on the
# raw clock ahead of the test mux, about 40 ps from the pin, while the port
# budgets count from the mean arrival at the port registers behind the root
# gate. In run r10 the pulse-count registers sat 242 ps (core) and 170 ps
# (tx) early. The whole raw-clock group goes behind one buffer with delay
# cells ahead of it, so that its paths among themselves keep their timing,
# until it arrives within the last step's threshold of that mean.
proc latest_clock_arrival {insts} {
    set pins [flow_clock_pins]
    set latest 0.0
    foreach inst $insts {
        set latest [expr {max($latest, [get_property [dict get $pins [$inst getName]] arrival_max_rise])}]
    }
    return $latest
}

foreach domain {core tx} {
    set group {}
    foreach inst [$block getInsts] {
        if {[flow_name_matches [string map {\\ {}} [$inst getName]] [dict get $occ_group_cells $domain]]} {
            lappend group $inst
        }
    }
    if {[llength $group] == 0} {
        flow_fail "no OCC flops found in $domain"
    }
    set references {}
    foreach inst [flow_port_registers $domain] {
        if {[lsearch -exact $group $inst] < 0} {
            lappend references $inst
        }
    }
    if {[llength $references] == 0} {
        flow_fail "no port registers found in $domain"
    }
    set pins [flow_clock_pins]
    set sum 0.0
    foreach inst $references {
        set sum [expr {$sum + [get_property [dict get $pins [$inst getName]] arrival_max_rise]}]
    }
    set target [expr {$sum / [llength $references]}]
    set raw [[[lindex $group 0] findITerm CLK] getNet]
    foreach inst $group {
        if {[[$inst findITerm CLK] getNet] ne $raw} {
            flow_fail "the OCC flops of $domain do not share one clock net"
        }
    }
    # the group's own buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $occ_buffer] "${domain}_occ_clk_buffer"]
    set output [odb::dbNet_create $block "${domain}_occ_clk"]
    $output setSigType CLOCK
    foreach inst $group {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $raw
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[lindex $group 0] getLocation]
    $buffer setPlacementStatus PLACED
    detailed_placement -max_displacement $dpl_max_displacement
    estimate_parasitics -placement
    set arrival [latest_clock_arrival $group]
    set added 0
    foreach {cell threshold} $occ_delay_steps {
        while {$target - $arrival > $threshold && $added < $occ_delay_cells_max} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${domain}_occ_clk_delay_$added"]
            set net [odb::dbNet_create $block "${domain}_occ_clk_delayed_$added"]
            $net setSigType CLOCK
            set input [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $net
            [$buffer findITerm A] connect $net
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            incr added
            detailed_placement -max_displacement $dpl_max_displacement
            estimate_parasitics -placement
            set arrival [latest_clock_arrival $group]
        }
    }
    if {$target - $arrival > [lindex $occ_delay_steps end]} {
        flow_fail [format "%s OCC flops arrive at %.1f ps, short of the port-register mean of %.1f ps after %d delay cells" \
            $domain $arrival $target $added]
    }
    lappend lines [format "%s OCC flops: %d, arrival %.1f ps against a port-register mean of %.1f ps (%d registers), delay cells %d" \
        $domain [llength $group] $arrival $target [llength $references] $added]
}

# Constraints again, so that port budgets count from the built tree
flow_read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
lappend lines "tree       [flow_slack_summary]"
write_db $build_dir/4_1_tree.odb

# Setup repair
# Setup is repaired with the slow corner alone. With both corners loaded the
# same repair made no progress in 20 minutes. Hold follows in a session of
# its own.
flow_repair_design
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
