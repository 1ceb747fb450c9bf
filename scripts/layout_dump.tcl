# Die, macro boxes and standard-cell density tiles of a database, for the layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# standard-cell area per 4 um tile
set tile 4.0
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        puts $out "macro $x0 $y0 $x1 $y1 [$inst getName]"
        continue
    }
    set key "[expr {int($x0 / $tile)}] [expr {int($y0 / $tile)}]"
    dict incr area $key [expr {int(($x1 - $x0) * ($y1 - $y0) * 1000)}]
}
dict for {key value} $area {
    puts $out "tile $tile $key [expr {$value / 1000.0 / $tile / $tile}]"
}
close $out
