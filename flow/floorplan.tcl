source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
read_liberty $lib_ss
foreach master $sram_masters {
    read_liberty $build/lib/$master.lib
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

# CELL AREA AS PLACED
# Flops are counted as their scan twins and taps by their share of the rows, because both are in
# before repair and the die is sized for them.
set cell_area 0.0
set macro_area 0.0
set macro_widths 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_widths [expr {$macro_widths + [$master getWidth] / 1e3}]
        continue
    }
    if {[regexp {^(sky130_fd_sc_hd__[a-z]+)_(\d+)$} [$master getName] -> family drive]
        && [dict exists $scan_twins $family]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $family]_$drive]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[$tap getWidth] / 1e3 / (2.0 * $tap_distance)}]

# Taps cover tap_share of the row area that the macros leave, so the core is solved for them.
set core_needed [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
set width_needed [expr {sqrt($core_needed * $core_aspect)}]

# MACRO ROW
set row_width [expr {$macro_widths + $channel_west + [tcl::mathop::+ {*}$channel_widths]}]
if {$width_needed >= $row_width} {
    set core_width $width_needed
    set verdict "the 46% width holds the row"
} else {
    set core_width $row_width
    set verdict "the row sets the width: the 46% width is short of the row"
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / 1e3}]
    }
}
set core_width [expr {(ceil($core_width / $site_width) + 2) * $site_width}]
set core_height [expr {ceil($core_width / $core_aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
make_tracks

# REPORT
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height) + $tap_share * (1.0 - $macro_area / ($core_width * $core_height))}]
set report [open $build/reports/floorplan_size.txt w]
puts $report [format "%-36s %12.0f um2" "cells as placed (scan flops in)" $cell_area]
puts $report [format "%-36s %12d" "flops counted as scan twins" $flops]
puts $report [format "%-36s %12.0f um2" "macros" $macro_area]
puts $report [format "%-36s %12.4f" "tap share of row area" $tap_share]
puts $report [format "%-36s %12.0f um2" "core area at 46%" $core_needed]
puts $report [format "%-36s %12.1f um" "core width at 46% and 4:1" $width_needed]
puts $report [format "%-36s %12.1f um" "macro row, channels $channel_widths" $row_width]
puts $report [format "%-36s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-36s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-36s %12.1f %%" "utilization, taps estimated" [expr {100 * $utilization}]]
puts $report "verdict: $verdict"
close $report
puts [exec cat $build/reports/floorplan_size.txt]

write_db $build/2_1_die.odb
