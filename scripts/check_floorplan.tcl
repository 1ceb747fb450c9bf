# Floorplan and scan check of a placed database
# Usage: CHECK_DB=build/heron_orx/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures failures"
        exit 1
    }
    puts "check_floorplan: all checks passed"
    exit 0
}

proc plain {object} {
    string map {\\ {}} [$object getName]
}

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $odb]} {
    result 0 "database '$odb' exists"
    finish
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Targets of the specification
set target_utilization 0.54
set target_aspect 1.5
set target_chains {core 12 cfg 2 tx 1 orx 1}
set target_balance 0.10
set target_layers {M2 M7}
set target_supply_layer M7
set target_halo 2.0
set target_tx_channel 12.0
set target_tx_gap {92.0 108.0}
set target_sides {
    top    {tx_clk tx_rst_n tx_data* tx_trigger}
    left   {orx_clk orx_rst_n orx_data*}
    right  {m_axis_* cfg_clk cfg_rst_n s_axil_* irq}
    bottom {core_clk core_rst_n shift_clk test_mode scan_en scan_in* scan_out* occ_core_pulses* occ_tx_pulses*}
}
set sync_first_stage [list {*stage_q\[0\]*} {*se_meta*}]

# Flow settings
result [expr {$core_utilization == $target_utilization && $aspect_ratio == $target_aspect}] \
    "settings: utilization $core_utilization at aspect $aspect_ratio"
result [expr {$utilization_tolerance <= 0.01}] "settings: utilization tolerance $utilization_tolerance"
result [expr {$min_routing_layer eq [lindex $target_layers 0] && $max_routing_layer eq [lindex $target_layers 1]}] \
    "settings: routing layers $min_routing_layer to $max_routing_layer"
result [expr {$pdn_pin_layer eq $target_supply_layer}] "settings: supply pins on $pdn_pin_layer"
result [expr {$scan_chains eq $target_chains && $scan_balance <= $target_balance}] \
    "settings: scan chains $scan_chains, balance $scan_balance"
result [expr {$macro_halo >= $target_halo && $tx_pair_channel >= $target_tx_channel && $tx_gap eq $target_tx_gap}] \
    "settings: halo $macro_halo um, transmit channel $tx_pair_channel um, gap $tx_gap"

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $target_aspect) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# Starting utilization comes from the floorplan database beside this one,
# because placement repair adds buffers.
set floorplan_odb [file join [file dirname $odb] 2_floorplan.odb]
if {![file exists $floorplan_odb]} {
    result 0 "floorplan database $floorplan_odb exists"
} else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set start [expr {$used / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
    result [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
        [format "starting utilization %.2f %% (target %.0f %% +/- %.0f)" [expr {100 * $start}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    set same [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}]
    result $same "placed core equals the floorplan core"
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO: placed utilization %.2f %%" [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]]

# Macros
set tx_banks {}
set obs_banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {lappend tx_banks $inst}
        fakeram7_256x32 {lappend obs_banks $inst}
        fakeram7_64x256 {lappend tables $inst}
    }
}
result [expr {[llength $tx_banks] == 8 && [llength $obs_banks] == 8 && [llength $tables] == 1}] \
    "macros: [llength $tx_banks] transmit banks, [llength $obs_banks] observation banks, [llength $tables] tap table"

proc by_x {a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# The side of a macro that its signal pins face, from the placed clock pin
proc pin_side {inst} {
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        return west
    }
    return east
}

proc check_pairs {banks label channel_um} {
    set banks [lsort -command by_x $banks]
    for {set i 0} {$i + 1 < [llength $banks]} {incr i 2} {
        set left [lindex $banks $i]
        set right [lindex $banks [expr {$i + 1}]]
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        set facing [expr {[pin_side $left] eq "east" && [pin_side $right] eq "west"}]
        result [expr {$facing && $channel >= $channel_um - 0.001}] \
            [format "%s pair %s / %s faces a %.2f um channel (%s, %s)" $label [plain $left] [plain $right] \
                $channel [$left getOrient] [$right getOrient]]
    }
}

if {[llength $tx_banks] == 8} {
    check_pairs $tx_banks transmit $target_tx_channel
    set row [um 270]
    set top_ok 1
    set gap_ok 1
    foreach inst $tx_banks {
        set box [$inst getBBox]
        if {[um [expr {[$core yMax] - [$box yMax]}]] >= 0.27} {
            set top_ok 0
        }
        if {[um [$box xMax]] > [lindex $target_tx_gap 0] && [um [$box xMin]] < [lindex $target_tx_gap 1]} {
            set gap_ok 0
        }
    }
    result $top_ok "transmit banks flush with the north edge"
    result $gap_ok "transmit banks clear of the pin gap at x $target_tx_gap"
}
if {[llength $obs_banks] == 8} {
    check_pairs $obs_banks observation 0.0
    # Banks move by up to a track pitch and a site to put their pins on
    # the tracks, so flush means within one row of the edge.
    set south_ok 1
    foreach inst $obs_banks {
        if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] >= 0.27} {
            set south_ok 0
        }
    }
    set west [lindex [lsort -command by_x $obs_banks] 0]
    set west_ok [expr {[um [expr {[[$west getBBox] xMin] - [$core xMin]}]] < 0.27}]
    result [expr {$south_ok && $west_ok}] "observation banks flush with the south-west corner"
}
if {[llength $tables] == 1} {
    set box [[lindex $tables 0] getBBox]
    set corner_ok [expr {[um [expr {[$core xMax] - [$box xMax]}]] < 0.054 && [um [expr {[$core yMax] - [$box yMax]}]] < 0.27}]
    result $corner_ok "tap table in the north-east corner"
}

# Keep-outs: no standard cell within the halo of a macro
set macros [concat $tx_banks $obs_banks $tables]
set halo [expr {round($target_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
            [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
            lappend intruders "[plain $inst] at [plain $macro]"
        }
    }
}
result [expr {[llength $intruders] == 0}] "no cell within $target_halo um of a macro [lrange $intruders 0 4]"

# Pins: edge and layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set lowest [lsearch $layer_order [lindex $target_layers 0]]
set highest [lsearch $layer_order [lindex $target_layers 1]]
set wrong_side {}
set wrong_layer {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [plain $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set supply_layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        result [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq $target_supply_layer}] \
            "supply port $name on [lsort -unique $supply_layers]"
        continue
    }
    set expected ""
    foreach {side patterns} $target_sides {
        if {[match_any $name $patterns]} {
            set expected $side
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
        continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [lsearch $layer_order [[$box getTechLayer] getName]]
            if {$layer < $lowest || $layer > $highest} {
                lappend wrong_layer $name
            }
            if {[$box xMin] <= [$die xMin]} {
                lappend sides left
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides right
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend sides bottom
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend sides top
            }
            if {$expected eq "top" && ([um [$box xMin]] < [lindex $target_tx_gap 0] || [um [$box xMax]] > [lindex $target_tx_gap 1])} {
                lappend sides outside_gap
            }
        }
    }
    if {[lsort -unique $sides] ne $expected} {
        lappend wrong_side "$name ([lsort -unique $sides], not $expected)"
    }
}
result [expr {[llength $unmatched] == 0}] "every port has an edge in the plan [lrange $unmatched 0 4]"
result [expr {[llength $wrong_side] == 0}] "ports on their edges [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] "port pins on $target_layers [lrange [lsort -unique $wrong_layer] 0 4]"

# No special wires above the top supply layer
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [lsearch $layer_order [[$box getTechLayer] getName]] > $highest} {
                incr high_wires
            }
        }
    }
}
result [expr {$high_wires == 0}] "no supply wires above [lindex $target_layers 1]"

# Scan chains, traced from each scan_in through buffers to scan_out
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain $bterm]]} {
                lappend found [list port [plain $bterm]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc clock_domain {inst} {
    set domains {core_clk core tx_clk tx orx_clk orx cfg_clk cfg}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set port [plain $bterm]
            return [expr {[dict exists $domains $port] ? [dict get $domains $port] : ""}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {set pin CLK}
            AO22* {set pin A1}
            BUF* - CKINV* - INV* - HB* {set pin A}
            default {return ""}
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

proc behind_test_mux {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return 0
        }
        set driver [$output getInst]
        switch -glob [[$driver getMaster] getName] {
            AO22* {return 1}
            ICG* {set pin CLK}
            BUF* - CKINV* - INV* - HB* {set pin A}
            default {return 0}
        }
        set net [[$driver findITerm $pin] getNet]
    }
    return 0
}

set raw_clock {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getId] 0
        if {![behind_test_mux $inst]} {
            lappend raw_clock [plain $inst]
        }
    }
}
result [expr {[llength $raw_clock] == 0}] "every scan flop is clocked through a test mux [lrange $raw_clock 0 4]"
set chain_domains {}
set lengths {}
set chain_errors {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$index\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set loads [loads_through_buffers $net]
        if {[llength $loads] != 1} {
            lappend chain_errors "chain $index: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [plain $last]}]"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                lappend chain_errors "chain $index ends on port $target"
            }
            break
        }
        if {[dict get $scan_flops [$target getId]] != 0} {
            lappend chain_errors "chain $index: [plain $target] is on two chains or in a loop"
            break
        }
        dict set scan_flops [$target getId] 1
        incr length
        lappend domains [clock_domain $target]
        set last $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $index: [plain $target] QN drives nothing"
            break
        }
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        lappend chain_errors "chain $index mixes domains {$domains}"
    }
    if {$last ne "" && [match_any [plain $last] $sync_first_stage]} {
        lappend chain_errors "chain $index ends on synchronizer first stage [plain $last]"
    }
    dict lappend chain_domains [lindex $domains 0] $index
    dict lappend lengths [lindex $domains 0] $length
    puts [format "INFO: chain %2d  %-5s %5d flops" $index [lindex $domains 0] $length]
}
result [expr {[llength $chain_errors] == 0}] "16 chains traced from scan_in to scan_out [lrange $chain_errors 0 4]"

set unchained 0
dict for {id seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
result [expr {$unchained == 0}] "every scan flop is on a chain ($unchained left out of [dict size $scan_flops])"

foreach {domain count} $target_chains {
    set found [expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}]
    result [expr {$found == $count}] "$domain domain has $found chains, plan $count"
}
if {[dict exists $lengths core]} {
    set core_lengths [dict get $lengths core]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    result [expr {$longest - $shortest <= $target_balance * $longest}] \
        "core chains from $shortest to $longest flops, within [expr {round(100 * $target_balance)}] %"
}

finish
