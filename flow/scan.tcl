# Scan swap and stitching on the database

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_swappable {inst} {
    global scan_exclude
    expr {[string match DFFHQN* [[$inst getMaster] getName]] && ![match_any [plain_name $inst] $scan_exclude]
          && [flow_behind_test_mux $inst]}
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each flop is rebuilt as SDFHx1 with the same D, CLK and QN nets, because
# dbInst swapMaster refuses a master with more pins.
proc scan_swap {} {
    global scan_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_cell]
    set enable [port_net scan_en]
    set count 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![scan_swappable $inst]} {
            if {[string match DFF* [[$inst getMaster] getName]]} {
                lappend kept "[plain_name $inst] [[$inst getMaster] getName]"
            }
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block $master "${name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr count
    }
    flow_write_report scan_swap.txt "$count flops swapped to $scan_cell\n[llength $kept] flops left unscanned\n[join [lsort $kept] \n]"
    return $count
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one strip in a snake, in bands of about ten rows
proc snake_order {flops} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set band [expr {10 * $row_height}]
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split a domain into vertical strips of equal flop count, one per chain
proc split_chains {flops count} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [inst_center $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set chains {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [snake_order [lrange $sorted $first $last]]
    }
    return $chains
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest other flop towards the chain's start.
proc fix_chain_end {chain} {
    global scan_sync_first
    set last [expr {[llength $chain] - 1}]
    if {![match_any [plain_name [lindex $chain $last]] $scan_sync_first]} {
        return $chain
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![match_any [plain_name [lindex $chain $i]] $scan_sync_first]} {
            set end [lindex $chain $last]
            lset chain $last [lindex $chain $i]
            lset chain $i $end
            return $chain
        }
    }
    flow_fail "chain holds only synchronizer first stages"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The tie and any buffer behind it are removed
# and the port is driven by a buffer from the chain's last QN.
proc drive_scan_out {index source} {
    global flop_vt_tag
    set block [ord::get_db_block]
    set net [port_net "scan_out\[$index\]"]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    while {[llength $drivers] > 0} {
        set inst [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            set driver ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0 && $driver ne ""} {
                lappend drivers $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flop_vt_tag] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc scan_stitch {} {
    global scan_chains scan_balance report_dir
    set block [ord::get_db_block]

    # Flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![flow_is_scan_flop $inst]} {
            continue
        }
        set domain [flow_clock_domain $inst]
        if {![dict exists $scan_chains $domain]} {
            flow_fail "scan flop [plain_name $inst] has no known clock domain"
        }
        dict lappend domains $domain $inst
    }

    set index 0
    set lines {}
    set listing {}
    foreach {domain count} $scan_chains {
        set flops [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {}}]
        if {[llength $flops] < $count} {
            flow_fail "domain $domain has [llength $flops] scan flops for $count chains"
        }
        set lengths {}
        foreach chain [split_chains $flops $count] {
            set chain [fix_chain_end $chain]
            set previous [port_net "scan_in\[$index\]"]
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
                lappend listing "$index [plain_name $inst]"
            }
            set buffer [drive_scan_out $index $previous]
            lassign [inst_center [lindex $chain end]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend lengths [llength $chain]
            lappend lines [format "%-6s chain %2d  %5d flops  first %s  last %s" $domain $index [llength $chain] \
                [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
            incr index
        }
        set sum [expr [join $lengths +]]
        if {$sum != [llength $flops]} {
            flow_fail "domain $domain: chains hold $sum flops, the domain has [llength $flops]"
        }
        lappend lines [format "%-6s %d flops in %d chains" $domain [llength $flops] $count]
        if {$count > 1} {
            set longest [tcl::mathfunc::max {*}$lengths]
            set shortest [tcl::mathfunc::min {*}$lengths]
            if {$longest - $shortest > $scan_balance * $longest} {
                flow_fail "domain $domain chains range from $shortest to $longest flops"
            }
        }
    }
    foreach domain [dict keys $domains] {
        if {![dict exists $scan_chains $domain]} {
            flow_fail "domain $domain has scan flops but no chain"
        }
    }
    flow_write_report scan_chains.txt [join $lines \n]
    set file [open $report_dir/scan_order.txt w]
    puts $file [join $listing \n]
    close $file
    puts [join $lines \n]
}
