# Copy of a database with every RVT cell turned SLVT, for showing that area_report fails
# Usage: DAMAGE_IN=in.odb DAMAGE_OUT=out.odb openroad -exit -no_init scripts/damage_vt.tcl

read_db $::env(DAMAGE_IN)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_R $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
if {$swapped == 0} {
    puts "FAIL: no RVT cell swapped"
    exit 1
}
puts "damage_vt: $swapped cells swapped to SLVT"

write_db $::env(DAMAGE_OUT)
