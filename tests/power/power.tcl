# Standard-cell power of one activity window at TT, for tests/power/run.sh

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design heron_orx
read_sdc $::env(POWER_SDC)

# Parasitics
# Every driver that the SPEF leaves out must have no load, because a loaded
# one would lose its switching power. The routed SPEF leaves out the clkload
# cells, unused cell outputs and unused input ports.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set loaded 0
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            puts "Unannotated driver not found: $name"
            incr loaded
            continue
        }
        # An output pin with no net reads back as NULL
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $ports] > 0} {
            puts "Unannotated driver with loads: $name"
            incr loaded
        }
    }
    puts "Unannotated drivers with loads: $loaded"
}

# Activity and power
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 5
report_power -digits 5 -format json > $::env(POWER_JSON)
