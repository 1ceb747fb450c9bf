# Procedures shared by the OpenROAD stages

source $::env(FLOW_DIR)/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(OUT_DIR)
set report_dir $build_dir/reports

proc flow_fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc flow_read_libraries {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc flow_read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc flow_read_db {odb} {
    flow_read_libraries
    read_db $odb
}

# Slow and fast corners in one session, for repair from the clock tree on.
# The SRAMs have one view, which serves both.
proc flow_read_corners {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners ss ff
    foreach {corner libs} [list ss $::env(SS_LIBS) ff $::env(FF_LIBS)] {
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow_read_db_corners {odb} {
    flow_read_corners
    read_db $odb
}

proc flow_write_report {name text} {
    global report_dir
    set file [open $report_dir/$name w]
    puts $file [string trimright $text]
    close $file
}

proc flow_capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# A query inside the SDC that matches nothing stops the read. OpenSTA would
# only warn and drop the constraint, which hides a renamed register.
proc flow_read_sdc {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    if {$status} {
        flow_fail "$path: $message"
    }
}

proc flow_check_constraints {mode} {
    set text [flow_capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
    if {[string trim $text] ne ""} {
        puts $text
        flow_fail "$mode: check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

proc flow_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return [lsort -command flow_compare_names $macros]
}

proc flow_compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Macros must lie inside the core, on the site and row grid, and clear of
# each other.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set macros [flow_macros]
    set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    if {$m4_grid eq "NULL"} {
        flow_fail "no M4 track grid"
    }
    lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
    set errors 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            puts "macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr errors
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0} {
            puts "macro $name is off the site grid"
            incr errors
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {($centre - $m4_origin) % $m4_step != 0} {
                incr off_track
            }
        }
        if {$off_track > 0} {
            puts "macro $name has $off_track signal pins off the M4 tracks"
            incr errors
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        flow_fail "$errors illegal macro placements"
    }
}

# Every supply pin must sit on a supply net of its own kind
proc flow_check_supply {} {
    set errors 0
    set supply_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {![dict exists $supply_pins $cell]} {
            set pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend pins [$mterm getName] [$mterm getSigType]
                }
            }
            dict set supply_pins $cell $pins
        }
        foreach {pin type} [dict get $supply_pins $cell] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply pin [$inst getName]/$pin is not on a $type net"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        flow_fail "$errors unconnected supply pins"
    }
}

# The domain of a flop is the functional clock port that its clock pin
# traces back to, through buffers, the root gate and the test mux.
proc flow_clock_domain {inst} {
    flow_net_domain [[$inst findITerm CLK] getNet]
}

proc flow_net_domain {net} {
    set domains {core_clk core tx_clk tx orx_clk orx cfg_clk cfg}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {[dict exists $domains $port]} {
                return [dict get $domains $port]
            }
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[$driver getInst] getMaster]
        switch -glob [$cell getName] {
            ICG* {set pin CLK}
            AO22* {set pin A1}
            BUF* - CKINV* - INV* - HB* {set pin A}
            default {return ""}
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    return ""
}

# A flop whose clock reaches its port without a test mux never sees
# shift_clk, so it cannot sit on a chain (the OCC flops, for example).
proc flow_behind_test_mux {inst} {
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

proc flow_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Clock pins of the flops, by instance name
proc flow_clock_pins {} {
    set pins {}
    foreach pin [get_pins -quiet */CLK] {
        dict set pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    return $pins
}

# Flops of a domain that take an input port or drive an output port through
# buffers, inverters and hold cells only (the scan flops have QN alone), the clock ports
# and test controls left out
proc flow_port_registers {domain} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[flow_name_matches [$bterm getName] $::occ_reference_skip] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                if {[$bterm getIoType] eq "INPUT"} {
                    set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                } else {
                    set driver [$net getFirstOutput]
                    set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
                }
                foreach iterm $iterms {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDF* $master] || [string match DFF* $master]} {
                        if {[flow_clock_domain $inst] eq $domain} {
                            dict set registers [$inst getName] $inst
                        }
                    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                        if {[$bterm getIoType] eq "INPUT"} {
                            lappend next [[$inst findITerm Y] getNet]
                        } else {
                            lappend next [[$inst findITerm A] getNet]
                        }
                    }
                }
            }
            set nets [lmap net $next {expr {$net eq "NULL" ? [continue] : $net}}]
        }
    }
    dict values $registers
}

# Largest distance of a domain's port registers from their mean clock
# arrival at the slow corner
proc flow_port_skew {domain} {
    set pins [flow_clock_pins]
    set arrivals {}
    foreach inst [flow_port_registers $domain] {
        lappend arrivals [get_property [dict get $pins [$inst getName]] arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        flow_fail "no port registers found in $domain"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
    format "port skew %-4s %6.1f ps over %4d registers, mean arrival %6.1f ps" $domain $skew [llength $arrivals] $mean
}

proc flow_is_scan_flop {inst} {
    string match {SDF*} [[$inst getMaster] getName]
}

proc flow_set_layers {} {
    global min_routing_layer max_routing_layer min_clock_layer platform_dir
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_layer-$max_routing_layer
}

proc flow_dont_use {} {
    global place_dont_use
    set_dont_use [get_lib_cells -quiet $place_dont_use]
}

# core_clk leaves the south edge at its middle, under the core root at the
# die centre, so the trunk runs straight north.
proc flow_pin_constraints {} {
    global pin_sides tx_gap orx_pin_span trunk_pin_span
    set die [[ord::get_db_block] getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set_io_pin_constraint -pin_names [get_ports core_clk] \
        -region "bottom:[expr {$centre - $trunk_pin_span / 2}]-[expr {$centre + $trunk_pin_span / 2}]"
    foreach {side patterns} $pin_sides {
        switch $side {
            top {set region "top:[lindex $tx_gap 0]-[lindex $tx_gap 1]"}
            left {set region "left:[lindex $orx_pin_span 0]-[lindex $orx_pin_span 1]"}
            default {set region "$side:*"}
        }
        set ports [get_ports $patterns]
        if {$side eq "bottom"} {
            set ports [lsearch -all -inline -not -exact $ports [get_ports core_clk]]
        }
        set_io_pin_constraint -pin_names $ports -region $region
    }
}

# repair_design with the test controls free
# func holds scan_en and test_mode at 0, and the repair leaves a constant
# net alone, so run r10 signed off with scan_en unbuffered on 7,975 SE pins
# (268 ns of slew) and one test-mode net over its load in shift and capture.
# The cases are lifted for the repair and set again after it.
proc flow_repair_design {} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}

# Nets named like an instance
# A Verilog netlist can't hold a wire and a cell of one name, and a SPEF
# reader mixes up their nodes. Run r12's OCC delay cells shared their names
# with their output nets, and the sign-off's netlist reader stopped on them.
proc flow_rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        if {[$block findNet "${name}_net"] ne "NULL"} {
            flow_fail "net $name shares its name with an instance, and ${name}_net is taken"
        }
        $net rename "${name}_net"
        incr renamed
    }
    puts "nets renamed away from instance names: $renamed"
}

# Worst setup and hold slack over the loaded corners, in ps
proc flow_slack_summary {} {
    format "setup WNS %8.1f ps  TNS %10.1f ps  %5d failing  hold WNS %7.1f ps  %5d failing" \
        [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
        [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] / 1e-12}] [sta::endpoint_violation_count min]
}

# Markers that the detailed router left, from its report
proc flow_route_violations {} {
    global report_dir
    set path $report_dir/route_drc.rpt
    if {![file exists $path]} {
        flow_fail "no router report at $path"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
