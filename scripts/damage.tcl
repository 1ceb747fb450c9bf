# Damaged copy of a placed database, for showing that check_floorplan fails
# Usage: DAMAGE_IN=in.odb DAMAGE_OUT=out.odb openroad -exit -no_init scripts/damage.tcl

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# a transmit bank turned away from its channel
foreach inst [$block getInsts] {
    if {[string match *u_tx_buffer.u_bank1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# a chain cut in the middle
set cut 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [incr cut] == 100} {
        [$inst findITerm SI] disconnect
    }
}

# a transmit pin moved to the west edge
place_pin -pin_name {tx_data[0]} -layer M4 -location {0 120} -pin_size {0.024 0.024} -force_to_die_boundary

write_db $::env(DAMAGE_OUT)
