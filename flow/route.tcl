source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# DESIGN AND CORNERS
define_corners ss ff
read_liberty -corner ss $lib_ss
read_liberty -corner ff $lib_ff
foreach master $sram_masters {
    read_liberty -corner ss $build/lib/$master.lib
    read_liberty -corner ff $build/lib/${master}_fast.lib
}
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$step eq "detail"} {
    read_db $build/5_2_global_route.odb
} else {
    read_db $build/5_cts.odb
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use [concat $dont_use $repair_dont_use]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# SRAM ANTENNA VIEWS
# The SRAM LEFs give their inputs no gate area, so the antenna checker would see nothing on those nets.
# The database takes the same figure as the run-time LEF copies that sign-off reads.
foreach name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area NULL
        }
    }
}

# DIODE ANTENNA VIEW
# The kit's cell LEF gives the diode cell's DIODE pin an ANTENNAGATEAREA of 0.4347 um2 beside its
# ANTENNADIFFAREA, but the cell has no transistor gate. The antenna checker adds that area to the gates
# of every net that holds a diode and judges the ratio over the sum, so each diode seemed to cut the
# ratio as well as raise the limit, and a net could pass check_antennas while its gates missed on the
# GDS. The database keeps the diode's diffusion and no gate area; repair and every later check judge
# the true ratio.
# createDefaultAntennaModel sets the pin's model back to empty.
[[[ord::get_db] findMaster $diode_cell] findMTerm DIODE] createDefaultAntennaModel

proc report_slack {path} {
    set summary [open $path w]
    foreach scene {ss ff} {
        foreach side {max min} {
            set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
            set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
            puts $summary [format "%-3s %-4s worst %8.3f ns  total %10.3f ns" $scene $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
        }
    }
    close $summary
    puts [exec cat $path]
}

if {$step ne "detail"} {
    # GLOBAL ROUTE
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose

    # REPAIR ON GLOBAL ROUTES
    # With the channels near their capacity every incremental reroute takes minutes, so the repair
    # runs on the routed parasitics and the changed nets are routed again afterwards.
    estimate_parasitics -global_routing
    report_slack $reports/global_route_timing_before.txt
    # The routes' detours lengthen nets beyond the placement estimate, so slew and capacitance are
    # repaired on the routed parasitics before timing.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
    repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/route_congestion_repaired.rpt \
        -allow_congestion
    estimate_parasitics -global_routing
    report_slack $reports/global_route_timing_repaired.txt

    # ANTENNAS
    # Diodes go in on the global routes, so that detailed routing meets them once. Put in after detailed
    # routing, r17's 1,292 diodes left 1,366 violations that the router did not clear in 15 iterations.
    repair_antennas $diode_cell -iterations $route_antenna_iterations -ratio_margin 30 -allow_congestion
    check_placement -verbose
    global_connect

    estimate_parasitics -global_routing
    report_slack $reports/global_route_timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
    write_db $build/5_2_global_route.odb
    if {$step eq "global"} {
        exit
    }
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -save_guide_updates -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_route.odb
