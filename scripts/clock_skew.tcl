# Insertion and skew of the core and tx trees, and core to cfg skew at the crossing registers
# Usage: SKEW_DB=db.odb [SKEW_SPEF=ss.spef] [SKEW_REPORT=out.txt] openroad -exit -no_init -threads 4 scripts/clock_skew.tcl

set script_dir [file dirname [file normalize [info script]]]

# Targets of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set crossing_skew_limit 80.0

set lines {}
set failures 0

proc say {line} {
    global lines
    puts $line
    lappend lines $line
}

proc result {ok message} {
    global failures
    if {$ok} {
        say "PASS: $message"
    } else {
        say "FAIL: $message"
        incr failures
    }
}

proc finish {} {
    global failures lines report
    if {$failures > 0} {
        say "clock_skew: $failures failures"
    } else {
        say "clock_skew: all checks passed"
    }
    if {$report ne ""} {
        set file [open $report w]
        puts $file [join $lines \n]
        close $file
    }
    exit [expr {$failures > 0}]
}

proc from_env {name} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

# Inputs
# An old report is removed first, so a run that stops half way leaves none.
set report [from_env SKEW_REPORT]
if {$report ne ""} {
    file delete $report
}
set odb [from_env SKEW_DB]
set spefs [from_env SKEW_SPEF]
set missing {}
foreach name {SS_LIBS MACRO_LIBS SDC_FUNC} {
    if {[from_env $name] eq ""} {
        lappend missing "variable $name"
    }
}
if {![file isfile $odb]} {
    lappend missing "database '$odb'"
}
foreach file [concat [from_env SS_LIBS] [from_env MACRO_LIBS] [from_env SDC_FUNC] $spefs] {
    if {![file isfile $file]} {
        lappend missing "file '$file'"
    }
}
# Only the SS corner is read, so a second parasitics file would silently
# overwrite the first.
if {[llength $spefs] > 1} {
    lappend missing "a single SS parasitics file (SKEW_SPEF has [llength $spefs])"
}
if {[llength $missing] > 0} {
    foreach item $missing {
        result 0 "input: $item"
    }
    finish
}

# Design and constraints at SS
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file join [file dirname $script_dir] flow]
}
if {![info exists ::env(OUT_DIR)]} {
    set ::env(OUT_DIR) [file dirname $odb]
}
source $::env(FLOW_DIR)/lib.tcl
flow_read_db $odb
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

if {$spefs ne ""} {
    read_spef [lindex $spefs 0]
    say "INFO: parasitics from [lindex $spefs 0]"
} else {
    flow_set_layers
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    say "INFO: no SPEF given, parasitics estimated from placement (clock wires as $cts_wire_layer)"
}
say "INFO: database $odb, mode func, SS, late arrivals with the SDC derates"

set block [ord::get_db_block]

# Register clock pins
# STA knows which pins clock a register or an SRAM. Clock gates are not in
# this set, so a gate's own clock pin is never taken for a sink.
set register_pins {}
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins $iterm $pin
    dict set register_clock_pin [[$iterm getInst] getName] $pin
}
if {[dict size $register_pins] == 0} {
    result 0 "register clock pins found"
    finish
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    # An unclocked pin reads as infinite, which Tcl takes for a number.
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no arrival at [get_full_name $pin]: '$value'"
    }
    return $value
}

# The database name, because STA drops the hierarchy from some names
proc pin_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock network walk
# From a net, follow buffers and inverters (and the test mux where allowed)
# down to the register clock pins. A root gate stops the walk and is
# returned. Any other load on a clock net is returned as a stray. The driver
# of every net on the way is kept for the parasitics check.
proc walk_clock {net through_mux} {
    global register_pins tree_drivers
    set sinks {}
    set buffers 0
    set gates {}
    set strays {}
    set inverted {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net parity]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set tree_drivers [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $register_pins $iterm]} {
                lappend sinks [dict get $register_pins $iterm]
                if {$parity} {
                    lappend inverted [$inst getName]
                }
                continue
            }
            set output ""
            set next_parity $parity
            switch -glob -- $cell {
                ICG* {
                    lappend gates $inst
                    continue
                }
                BUF* - HB* {set output Y}
                INV* - CKINV* {
                    set output Y
                    set next_parity [expr {!$parity}]
                }
                AO22* {
                    if {$through_mux && $pin eq "A1"} {
                        set output Y
                    }
                }
            }
            if {$output eq ""} {
                lappend strays "[$inst getName]/$pin ($cell)"
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                incr buffers
                lappend pending $next $next_parity
            }
        }
    }
    return [list $sinks $gates $strays $inverted $buffers]
}

proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    return [$bterm getNet]
}

proc spread {pins} {
    set latest ""
    set earliest ""
    foreach pin $pins {
        set time [arrival $pin]
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time $pin]
        }
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time $pin]
        }
    }
    return [list $earliest $latest]
}

set tree_drivers {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

# Core and tx trees
foreach {domain port} {core core_clk tx tx_clk} {
    set root u_${domain}_root
    set net [port_net $port]
    if {$net eq "" || [llength [get_clocks -quiet $port]] == 0} {
        result 0 "$domain: clock $port found on a port"
        continue
    }

    # Ungated side, from the pin up to the root gate
    lassign [walk_clock $net 1] ungated gates strays inverted buffers
    foreach stray $strays {
        result 0 "$domain: clock reaches $stray on the ungated side"
    }
    if {[llength $gates] != 1 || ![string match $root.* [[lindex $gates 0] getName]]} {
        result 0 "$domain: one root gate in $root (found [llength $gates]: [lmap gate $gates {$gate getName}])"
        continue
    }
    set gate [lindex $gates 0]
    foreach pin [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $ungated] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match $root.* [$inst getName]]} {
            say [format "INFO: %s ungated root flop %s arrival %.1f ps" $domain [pin_name $pin] [arrival $pin]]
        } else {
            result 0 "$domain: [pin_name $pin] outside $root runs on the ungated clock"
        }
    }
    set gate_pin [sta::find_pin [$gate getName]/CLK]
    if {$gate_pin ne "NULL"} {
        say [format "INFO: %s root gate %s clock arrival %.1f ps" $domain [$gate getName] [arrival $gate_pin]]
    }

    # Gated side, from the root gate to every register and SRAM
    lassign [walk_clock [[$gate findITerm GCLK] getNet] 0] sinks gates strays inverted buffers
    foreach stray [concat $strays [lmap gate $gates {$gate getName}]] {
        result 0 "$domain: clock reaches $stray behind the root gate"
    }
    foreach name $inverted {
        result 0 "$domain: $name sees an inverted clock"
    }
    if {[llength $sinks] == 0} {
        result 0 "$domain: sinks found behind the root gate"
        continue
    }
    set srams 0
    foreach pin $sinks {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr srams
        }
    }
    lassign [spread $sinks] earliest latest
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    say [format "INFO: %s %d sinks behind the root gate, %d of them SRAMs, %d buffers, earliest %s %.1f ps, latest %s %.1f ps" \
        $domain [llength $sinks] $srams $buffers [pin_name [lindex $earliest 1]] [lindex $earliest 0] [pin_name [lindex $latest 1]] $insertion]
    result [expr {$insertion <= $insertion_limit}] [format "%s insertion %.1f ps (limit %.0f ps)" $domain $insertion $insertion_limit]
    result [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps (limit %.0f ps)" $domain $skew $skew_limit]
    if {$domain eq "core"} {
        result [expr {$srams == [llength $macros]}] "core: $srams of the [llength $macros] SRAM clock pins behind the root gate"
    }
}

# cfg tree, which has a test mux only
set net [port_net cfg_clk]
if {$net eq ""} {
    result 0 "cfg: clock cfg_clk found on a port"
} else {
    lassign [walk_clock $net 1] sinks gates strays inverted buffers
    foreach stray [concat $strays [lmap gate $gates {$gate getName}] $inverted] {
        result 0 "cfg: unexpected $stray on the clock tree"
    }
    if {[llength $sinks] > 0} {
        lassign [spread $sinks] earliest latest
        say [format "INFO: cfg %d sinks, %d buffers, earliest %.1f ps, latest %.1f ps" \
            [llength $sinks] $buffers [lindex $earliest 0] [lindex $latest 0]]
    } else {
        result 0 "cfg: sinks found"
    }
}

# Parasitics on the trees
# A SPEF of another netlist reads with warnings only, so every driver on the
# walked trees must be annotated.
if {$spefs ne ""} {
    set text [flow_capture {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        result 0 "parasitic annotation report parsed"
    } else {
        set bare {}
        foreach line [split $text \n] {
            set name [string map {\\ {}} [string trim $line]]
            if {[dict exists $tree_drivers $name]} {
                lappend bare $name
            }
        }
        result [expr {[llength $bare] == 0}] \
            "SPEF annotates the [dict size $tree_drivers] clock tree drivers ([llength $bare] without parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}])"
    }
}

# Core to cfg crossing registers
# Every launch and capture register of a timed path between the two clocks,
# one path per start and end pair. A clock gate enable is no register, and
# the root gate's clock arrives ahead of the tree, so it is listed apart.
set crossing {cfg_clk {} core_clk {}}
set pairs {}
set gate_ends {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
        result 0 "crossing: clocks $from and $to defined"
        continue
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    # Take the pins off the paths before any other query, which would free
    # the paths under us.
    set ends {}
    foreach path $paths {
        lappend ends [get_property $path startpoint] [get_property $path endpoint_clock_pin]
    }
    set ports 0
    foreach {start capture} $ends {
        set start_name [get_full_name $start]
        if {[sta::sta_to_db_pin $start] eq "NULL"} {
            incr ports
            continue
        }
        set launch_inst [[[sta::sta_to_db_pin $start] getInst] getName]
        if {![dict exists $register_clock_pin $launch_inst]} {
            result 0 "crossing: start $start_name is no register"
            continue
        }
        set launch [dict get $register_clock_pin $launch_inst]
        if {![dict exists $register_pins [sta::sta_to_db_pin $capture]]} {
            dict set gate_ends [pin_name $capture] [arrival $capture]
            continue
        }
        dict set crossing $from [pin_name $launch] $launch
        dict set crossing $to [pin_name $capture] $capture
        dict set pairs "[pin_name $launch] [pin_name $capture]" [list $launch $capture]
    }
    say "INFO: $from to $to: [llength $paths] paths, $ports of them from ports"
}
dict for {name time} $gate_ends {
    say [format "INFO: crossing into clock gate %s, clock arrival %.1f ps" $name $time]
}
set cfg_pins [dict values [dict get $crossing cfg_clk]]
set core_pins [dict values [dict get $crossing core_clk]]
if {[llength $cfg_pins] == 0 || [llength $core_pins] == 0} {
    result 0 "crossing: registers found ([llength $cfg_pins] cfg, [llength $core_pins] core)"
} else {
    lassign [spread $cfg_pins] cfg_early cfg_late
    lassign [spread $core_pins] core_early core_late
    foreach {label early late count} [list cfg $cfg_early $cfg_late [llength $cfg_pins] core $core_early $core_late [llength $core_pins]] {
        say [format "INFO: %s %d crossing registers, earliest %s %.1f ps, latest %s %.1f ps" \
            $label $count [pin_name [lindex $early 1]] [lindex $early 0] [pin_name [lindex $late 1]] [lindex $late 0]]
    }

    # Worst timed pair, for reference
    set worst_pair ""
    dict for {key pins} $pairs {
        set difference [expr {abs([arrival [lindex $pins 0]] - [arrival [lindex $pins 1]])}]
        if {$worst_pair eq "" || $difference > [lindex $worst_pair 0]} {
            set worst_pair [list $difference $key]
        }
    }
    say [format "INFO: worst of %d timed pairs %.1f ps (%s)" [dict size $pairs] {*}$worst_pair]

    # The figure pairs every cfg crossing register with every core one, so a
    # pair that the path search did not list is still covered.
    set skew [expr {max([lindex $cfg_late 0] - [lindex $core_early 0], [lindex $core_late 0] - [lindex $cfg_early 0])}]
    result [expr {$skew <= $crossing_skew_limit}] \
        [format "core to cfg skew %.1f ps at %d crossing registers (limit %.0f ps)" $skew [expr {[llength $cfg_pins] + [llength $core_pins]}] $crossing_skew_limit]
}

finish
