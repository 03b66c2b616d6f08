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
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "all"}]
if {$step eq "detail"} {
    # The chains are stitched in a Python session of their own between the two steps, so a run
    # without PLACE_STEP leaves them unstitched.
    exec openroad -python -no_init -exit flow/scan_stitch.py >@ stdout 2>@ stderr
    read_db $build/4_2_scan_stitch.odb
} else {
    read_db $build/3_scan.odb
}
read_sdc $::env(FLOW_SDC)

set_dont_use [concat $dont_use $repair_dont_use]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# conb_1 next to some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
if {$step ne "detail"} {
    # READ DATA BESIDE THE MACROS
    # A macro's read data reaches its wrapper register within half a cycle, from the falling clock edge.
    # Placed freely, the registers follow their readers up to 2 mm away, and that path missed by
    # 0.23 ns at ss in r17. Each register is held in front of its dout pin, a few rows off the macro,
    # while the rest is placed, and legalized afterwards. The placer's regions diverged here (GPL-0304).
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        dict set registers [string map {\\ ""} [$inst getName]] $inst
    }
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set held {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set wrapper [string range [$macro getName] 0 [expr {[string last . [$macro getName]] - 1}]]
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![regexp {^dout([01])\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> port bit]
                || ![dict exists $registers "$wrapper.port${port}_read_data\[$bit\]"]} {
                continue
            }
            set register [dict get $registers "$wrapper.port${port}_read_data\[$bit\]"]
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
            set offset [expr {$halo + $row * ($bit % $read_band_rows)}]
            if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMin] - $offset - $row}]
            } else {
                set y [expr {[$box yMax] + $offset}]
            }
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
    puts "place: [llength $held] read data registers held beside their macros"

    global_placement -density $place_density
    foreach register $held {
        $register setPlacementStatus PLACED
    }
    write_db $build/4_1_global_place.odb
}
if {$step eq "global"} {
    source flow/checks.tcl
    exit
}

# REPAIR
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
# Repair skips nets held by case analysis, so scan_en and test_mode are freed for it and the
# functional values are put back afterwards. Otherwise scan_en reaches every scan flop unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair at ss, so that the clock tree starts from met timing. ABC maps some wide adders
# close to its own delay target, and they miss once wires are in.
repair_timing -setup -repair_tns 100
global_connect
report_design_area

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v

# TIMING AT SS AND FF
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_checks -path_delay max -scenes ss -group_path_count 200 -format end > $reports/place_setup_ss_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 100000 -slack_max 0 -format end > $reports/place_setup_ss_violators.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/place_hold_ff.txt
report_checks -path_delay max -scenes ff -group_path_count 5 > $reports/place_setup_ff.txt
report_checks -path_delay min -scenes ss -group_path_count 5 > $reports/place_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [open $reports/place_timing.txt w]
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        puts $summary [format "%-3s %-4s worst %8.3f ns  total %10.3f ns" $scene $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
}
close $summary
source flow/checks.tcl
