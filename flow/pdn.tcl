source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# The met4 straps stop at the macros, which block met1 to met4. The met5 straps run over them.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 {*}$strap_met4 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 {*}$strap_met5 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' vccd1 and vssd1 rings are on met4, so the met5 straps above join them directly.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# FEED POINTS
# The block is fed at the ends of its met5 straps on the west and east edges and of its met4 straps on
# the north and south edges. These points are written out for the IR check's sources.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set feeds [open $build/reports/power_sources.toml w]
foreach net [list $power_net $ground_net] {
    set points {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            if {$layer eq "met5" && [$wire xMin] <= [$die xMin]} {
                lappend points [format {["met5", %.3f, %.3f]} [expr {[$wire xMin] / double($dbu) + 1}] $y]
            }
            if {$layer eq "met5" && [$wire xMax] >= [$die xMax]} {
                lappend points [format {["met5", %.3f, %.3f]} [expr {[$wire xMax] / double($dbu) - 1}] $y]
            }
            if {$layer eq "met4" && [$wire yMin] <= [$die yMin]} {
                lappend points [format {["met4", %.3f, %.3f]} $x [expr {[$wire yMin] / double($dbu) + 1}]]
            }
            if {$layer eq "met4" && [$wire yMax] >= [$die yMax]} {
                lappend points [format {["met4", %.3f, %.3f]} $x [expr {[$wire yMax] / double($dbu) - 1}]]
            }
        }
    }
    puts $feeds "sources.$net = \[[join $points {, }]\]"
}
close $feeds

write_db $build/3_pdn.odb
