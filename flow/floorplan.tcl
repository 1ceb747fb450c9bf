# Floorplan, pins, taps, power grid and scan swap

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl

flow_read_lefs
flow_read_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_master [[ord::get_db] findMaster $scan_cell]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[scan_swappable $inst]} {
        set cell_area [expr {$cell_area + [area_um2 $scan_master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}

# Outline, macros and taps. The taps depend on the outline, so the first
# pass only measures them.
# A macro's signal pins are 24 nm squares on M4. The router reaches them
# only on an M4 track, and from M3 only where an M3 track crosses the pin.
# In runs r07 and r08 the observation banks' pins lay midway between M4
# tracks and the tap table's 12 nm off them, and detailed routing failed
# on exactly those pins (DRT-0255). So each macro is moved by less than one
# track pitch in y until its pins sit on M4 tracks, and by one site in x
# where that brings an M3 track nearer to the pins' centres.
proc track_pattern {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        return [$grid getGridPatternX 0]
    }
    return [$grid getGridPatternY 0]
}

proc track_offset {value layer axis} {
    lassign [track_pattern $layer $axis] origin count step
    set offset [expr {($value - $origin) % $step}]
    if {$offset > $step / 2} {
        set offset [expr {$offset - $step}]
    }
    return $offset
}

proc pin_centre {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    flow_fail "macro [$inst getName] has no signal pin"
}

proc place_on_tracks {inst orient left y} {
    global site_width core_x core_y core_width core_height
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $y
    lassign [pin_centre $inst] pin_x pin_y
    set dy [expr {-[track_offset $pin_y M4 y]}]
    set top [expr {$y + $dy + [[$inst getMaster] getHeight]}]
    set step [lindex [track_pattern M4 y] 2]
    if {$top > $core_y + $core_height} {
        set dy [expr {$dy - $step}]
    } elseif {$y + $dy < $core_y} {
        set dy [expr {$dy + $step}]
    }
    set dx 0
    set right [expr {$left + $site_width + [[$inst getMaster] getWidth]}]
    if {abs([track_offset [expr {$pin_x + $site_width}] M3 x]) < abs([track_offset $pin_x M3 x]) && $right <= $core_x + $core_width} {
        set dx $site_width
    }
    $inst setLocation [expr {$left + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    return [expr {$left + $dx + [[$inst getMaster] getWidth]}]
}

# Banks in a row from planned left edges, each starting no further left
# than the previous bank's right edge
proc place_banks {masters orientations x y} {
    global site_width core_x
    set index 0
    set right 0
    foreach inst $masters {
        set orient [lindex $orientations [expr {$index % 2}]]
        set left [expr {max([lindex $x $index], [snap $right $site_width $core_x])}]
        set right [place_on_tracks $inst $orient $left $y]
        incr index
    }
}

proc snap {value grid origin} {
    expr {$origin + int(ceil(double($value - $origin) / $grid - 1e-9)) * $grid}
}

proc snap_down {value grid origin} {
    expr {$origin + int(floor(double($value - $origin) / $grid + 1e-9)) * $grid}
}

proc pair_positions {start width channel count} {
    global site_width core_x
    set positions {}
    set x $start
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [snap $x $site_width $core_x]
        set x [expr {[lindex $positions end] + $width + ($i % 2 == 0 ? $channel : 0)}]
    }
    return $positions
}

proc build_outline {tap_area} {
    global cell_area macro_area core_utilization aspect_ratio core_margin dbu
    global site_width row_height block core_x core_y core_width core_height
    global tx_pair_channel tx_gap obs_pair_channel macro_halo tap_distance flop_vt_tag

    set area [expr {($cell_area + $tap_area + $macro_area) / $core_utilization}]
    set core_width [expr {int(ceil(sqrt($area * $aspect_ratio) * $dbu / $site_width)) * $site_width}]
    set core_height [expr {int(ceil(sqrt($area / $aspect_ratio) * $dbu / $row_height)) * $row_height}]
    set margin_x [expr {round([lindex $core_margin 0] * $dbu)}]
    set margin_y [expr {round([lindex $core_margin 1] * $dbu)}]
    set core_x $margin_x
    set core_y $margin_y
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
        -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
                        [expr {double($margin_x + $core_width) / $dbu}] [expr {double($margin_y + $core_height) / $dbu}]]
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
    set core_top [expr {$core_y + $core_height}]
    set core_right [expr {$core_x + $core_width}]

    set macros [flow_macros]
    set tx_banks {}
    set obs_banks {}
    set tap_table {}
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            fakeram_256x128 {lappend tx_banks $inst}
            fakeram7_256x32 {lappend obs_banks $inst}
            fakeram7_64x256 {lappend tap_table $inst}
        }
    }
    if {[llength $tx_banks] != 8 || [llength $obs_banks] != 8 || [llength $tap_table] != 1} {
        flow_fail "expected 8 + 8 + 1 macros, found [llength $tx_banks] + [llength $obs_banks] + [llength $tap_table]"
    }

    # Transmit banks along the north edge in mirrored pairs, pins facing the
    # pair's channel, with the tx pin gap between banks 3 and 4
    set tx_master [[lindex $tx_banks 0] getMaster]
    set tx_width [$tx_master getWidth]
    set channel [expr {round($tx_pair_channel * $dbu)}]
    set tx_y [snap_down [expr {$core_top - [$tx_master getHeight]}] $row_height $core_y]
    set west [pair_positions $core_x $tx_width $channel 4]
    set east [pair_positions [expr {round([lindex $tx_gap 1] * $dbu)}] $tx_width $channel 4]
    place_banks $tx_banks {MY R0} [concat $west $east] $tx_y

    # Tap table in the north-east corner, pins facing west
    set table [lindex $tap_table 0]
    set table_master [$table getMaster]
    set table_x [snap_down [expr {$core_right - [$table_master getWidth]}] $site_width $core_x]
    set table_y [snap_down [expr {$core_top - [$table_master getHeight]}] $row_height $core_y]
    place_on_tracks $table R0 $table_x $table_y

    # Observation banks in one row of facing pairs in the south-west corner
    set obs_width [[[lindex $obs_banks 0] getMaster] getWidth]
    set channel [expr {round($obs_pair_channel * $dbu)}]
    place_banks $obs_banks {MY R0} [pair_positions $core_x $obs_width $channel 8] $core_y

    tapcell -distance $tap_distance \
        -tapcell_master TAPCELL_ASAP7_75t_$flop_vt_tag \
        -endcap_master TAPCELL_ASAP7_75t_$flop_vt_tag \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    set taps 0.0
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set taps [expr {$taps + [area_um2 [$inst getMaster]]}]
        }
    }
    return $taps
}

set tap_area [build_outline 0.0]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
set tap_area [build_outline $tap_area]

set core_area [expr {double($core_width) * $core_height / $dbu / $dbu}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
flow_write_report floorplan.txt [format "core %.2f x %.2f um\ncell area after scan swap %.1f um2\ntap area %.1f um2\nmacro area %.1f um2\nstarting utilization %.2f %%" \
    [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] $cell_area $tap_area $macro_area [expr {100.0 * $utilization}]]

# Pin channels
# Every bank pair faces across a pin channel, and the tap table's pins face
# west. In run r07 the placer packed about 200 cells into one observation
# channel and more against the tap table's 530 pins, and the router could
# not reach those pins (DRT-0255). The channels stay free of cells, and so
# does a strip in front of the tap table.
proc block_region {x1 y1 x2 y2} {
    global dbu
    create_blockage -region [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# The tx channels stay open. With them blocked (run r08) the tx tree's
# insertion rose from 243 to 338 ps, and the tx banks' pins, which lie on
# the tracks, routed either way.
set banks {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend banks $inst
    }
}
foreach {left right} $banks {
    set a [$left getBBox]
    set b [$right getBBox]
    block_region [$a xMax] [$a yMin] [$b xMin] [$a yMax]
}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        block_region [expr {[$box xMin] - round($table_pin_strip * $dbu)}] [$box yMin] [$box xMin] [$box yMax]
    }
}

# The legalizer takes the rows under a hard blockage out of its grid and
# then rejects the taps left there (DPL-0004), also those that only reach
# into it, so they go. No cell is placed in those rows to need them.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] \
                && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Pins by edge
flow_pin_constraints

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default V6 array puts its cuts 34 nm apart, under the 45 nm that the
# design rules ask for, so the cut pitch is set by hand.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# Every macro gets its own M5 straps, because its supply pins are M4 bars.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
pdngen

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Scan swap
scan_swap

global_connect
flow_check_macros
flow_check_supply

write_db $build_dir/2_floorplan.odb
