# ECO 1: scan_en taken to the core and tx root synchronizers from its port
#
# The scan enable tree (repair buffers strung across the die) brought scan_en
# to u_tx_root.se_meta about 1 ns after the pin at SS, which is more than the
# three-period tester rule leaves for it. Each se_meta D pin gets a buffer of
# its own on the port net, placed beside the pin. The pin cannot drive the
# wire alone: on the port net itself the D pins saw over 0.5 ns of slew. The
# patch phase writes the patched DEF and the nets to route (the port net, the
# two new nets and the two tree nets that lose a load), eco/route_nets.py
# routes them alone, and the finish phase reads the spliced DEF back.

source $::env(FLOW_DIR)/lib.tcl

set phase $::env(ECO_PHASE)
if {$phase eq "patch"} {
    flow_read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm scan_en]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        flow_fail "scan_en has no net"
    }
    set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    set pin_x [[$port getBBox] xCenter]
    set pin_y [[$port getBBox] yCenter]

    # One buffer a synchronizer, from the port net to its D pin
    set touched [list $port_net]
    set added {}
    set lines {}
    foreach domain {core tx} {
        set name u_${domain}_root.se_meta
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            flow_fail "no instance $name"
        }
        set pin [$flop findITerm D]
        set old_net [$pin getNet]
        if {$old_net eq "NULL" || $old_net eq $port_net} {
            flow_fail "$name/D is not on the scan enable tree"
        }
        set buffer [odb::dbInst_create $block $buffer_master eco1_se_buffer_$domain]
        set net [odb::dbNet_create $block eco1_se_$domain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        $buffer setLocation $pin_x [expr {$pin_y + 2 * $units}]
        $buffer setPlacementStatus PLACED
        lappend touched $old_net $net
        lappend added $buffer
        lappend lines "$name/D moved from [$old_net getName] ([llength [$old_net getITerms]] pins left) to [$net getName], driven by [$buffer getName] from [$port_net getName]"
    }

    # Room for the buffers: the fill within 4 um of the pin goes, every
    # other cell is held, and the gaps are filled again. A fill cell that
    # comes back in its old place takes its old name.
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) < 4 * $units && $y < 4 * $units} {
            dict set fill [list [[$inst getMaster] getName] $x $y] [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement -prefix ECO1_FILLER_ $fillers
    set renamed 0
    set new_fill 0
    foreach inst [$block getInsts] {
        if {![string match ECO1_FILLER_* [$inst getName]]} {
            continue
        }
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $fill $key]} {
            $inst rename [dict get $fill $key]
            dict unset fill $key
            incr renamed
        } else {
            incr new_fill
        }
    }
    global_connect
    check_placement -verbose
    flow_check_supply
    foreach buffer $added {
        lassign [$buffer getLocation] x y
        lappend lines [format "%s at (%.3f, %.3f) um" [$buffer getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    lappend lines "fill cells within 4 um of the pin: $renamed back in place, [dict size $fill] taken out, $new_fill new"

    # The touched nets lose their wiring
    set names {}
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    write_def $build_dir/eco_patched.def
    set file [open $build_dir/eco_nets.txt w]
    puts $file [join $names \n]
    close $file
    flow_write_report eco_patch.txt [join $lines \n]
    puts [join $lines \n]
    exit 0
}

if {$phase ne "finish"} {
    flow_fail "unknown ECO_PHASE $phase"
}
flow_read_corners
flow_read_lefs
read_def $build_dir/eco_spliced.def
set ::clock_tree_built 1
flow_set_layers
flow_check_supply

# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.spef
}
flow_read_sdc $::env(SDC_FUNC)
lappend lines "final  [flow_slack_summary]"
foreach domain {core tx orx cfg} {
    lappend lines [flow_port_skew $domain]
}
flow_write_report finish.txt [join $lines \n]
puts [join $lines \n]
