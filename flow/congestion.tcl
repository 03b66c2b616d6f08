source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# RUDY heat map, with the macros listed so that the summary can leave their area out.
gui::dump_heatmap RUDY $build/reports/rudy.csv
set macros [open $build/reports/rudy_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $macros "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $macros
exit
