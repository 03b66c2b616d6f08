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
if {$clock_trunk} {
    read_db $build/5_1_trunk.odb
} else {
    read_db $build/4_place.odb
}
read_sdc $::env(FLOW_SDC)

set_dont_use [concat $dont_use $repair_dont_use]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# TRUNK WIRES
# The trunks and spines run 2.3 mm each and are mostly coupling capacitance to their neighbours at
# minimum spacing: in r13 each driver saw 0.45 pF and passed a 0.7 ns slew on. Three times the spacing
# on met3 and met4 takes most of the coupling off.
if {$clock_trunk} {
    create_ndr -name clock_trunk -spacing $trunk_spacing -width $trunk_width
    foreach name [split [string trim [exec cat $build/reports/trunk_wires.txt]] "\n"] {
        assign_ndr -ndr clock_trunk -net $name
    }
}

# CLOCK TREES
# core_clk is built down to its leaves by flow/clock_trunk.py. The tree builder gets only the AXI and
# lane roots, and its repair of long clock nets must leave the core trunk and spines alone, because
# a buffer there would add a stage that the trunk's repeater spacing already does without.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {$clock_trunk} {
    set tree_nets [split [string trim [exec cat $build/reports/trunk_nets.txt]] "\n"]
    lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
if {$clock_trunk} {
    set core_wires [get_nets [split [string trim [exec cat $build/reports/trunk_wires.txt]] "\n"]]
    set_dont_touch $core_wires
}
repair_clock_nets
if {$clock_trunk} {
    unset_dont_touch $core_wires
}

source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI_CLK BALANCING
# axi_clk has a small tree at the west end, so delay cells go in at its root until its mean sink arrival
# is within axi_offset_target of core_clk's. Otherwise every 2:1 path would need hold buffers. Each cell
# is the largest that overshoots by less than the tolerance: two clkdlybuf4s50_2 left axi_clk 0.254 ns
# late on the first placement of this tree, where the ECO can only add delay.
set axi_root [[[ord::get_db_block] findInst u_axi_clock_mux.multiplexer] findITerm X]
for {set round 0} {$round < 2 * $balance_rounds} {incr round} {
    set offset [expr {[mean_arrival core_clk] - [mean_arrival axi_clk]}]
    if {$offset < $axi_offset_target} {
        break
    }
    set cell ""
    foreach {candidate delay} $scan_delay_cells {
        if {$delay - $offset < $scan_delay_tolerance} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} {
        break
    }
    set loads [lsearch -all -inline -not [[$axi_root getNet] getITerms] $axi_root]
    buffer_loads $loads $cell axi_clock_delay_$round
    estimate_parasitics -placement
}
puts [format "balance: axi_clk %d delay cells, mean %.3f ns behind core_clk" $round $offset]

# SCAN CLOCK TO THE LANES
# In shift mode scan_clk reaches every domain through its root mux, and the lane trees are shorter than
# the core trunk, so lane-to-core paths would miss hold and the lane port registers would sit far from
# the mean scan_clk arrival. Each lane mux takes delay cells on its scan_clk input, which only shift
# mode uses. They are sized on the measured arrival, with a probe clock on the scan_clk port: the
# scan_clk wire to the lane muxes is up to 1.3 ns longer than to the core mux, which sizing from the
# depth below the muxes alone missed in r17.
proc depth {clock mux} {
    expr {[mean_arrival $clock] - [get_property [get_pins $mux/X] arrival_max_rise]}
}
proc scan_arrival {mux} {
    get_property [get_pins $mux/A1] arrival_max_rise
}
create_clock -name scan_probe -period 50.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]

# Each delay cell goes in while the arrival still missing, measured again after every cell, exceeds
# its delay less the tolerance. The lanes' cells can only add delay, so when a lane tree alone
# comes later than the core tree less the lead, the core mux's scan_clk input is delayed first.
# The first mux named is where the cells go, and all named muxes hang on them.
proc scan_delay {mux missing prefix} {
    global scan_delay_cells scan_delay_tolerance
    set count 0
    while {$count < 8} {
        set left [uplevel #0 [list expr $missing]]
        set chosen ""
        foreach {cell delay} $scan_delay_cells {
            if {$delay - $left < $scan_delay_tolerance} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        set pins [lmap name $mux {[[ord::get_db_block] findInst $name] findITerm A1}]
        set box [[[lindex $pins 0] getInst] getBBox]
        buffer_loads $pins $chosen ${prefix}_$count [list [$box xMin] [$box yMin]]
        incr count
        estimate_parasitics -placement
    }
    return [list $count [uplevel #0 [list expr $missing]]]
}
proc lane_shift {lane} {
    set mux u_lane${lane}_clock_mux.multiplexer
    expr {[scan_arrival $mux] + [depth lane_clk$lane $mux]}
}
# The AXI multiplexer's scan_clk input shares the core's cells, so that axi_clk keeps its func balance
# to core_clk in shift, where the 2:1 transfers are timed on one clock.
set core_mux u_core_clock_mux.multiplexer
lassign [scan_delay [list $core_mux u_axi_clock_mux.multiplexer] {max([lane_shift 0], [lane_shift 1], [lane_shift 2], [lane_shift 3]) + $scan_lane_lead \
    - [scan_arrival $core_mux] - [depth core_clk $core_mux]} scan_clock_delay_core] added left
puts [format "balance: core scan_clk input %d delay cells, %.3f ns left" $added $left]
set core_shift [expr {[scan_arrival $core_mux] + [depth core_clk $core_mux]}]
foreach lane {0 1 2 3} {
    lassign [scan_delay u_lane${lane}_clock_mux.multiplexer "\$core_shift - \$scan_lane_lead - \[lane_shift $lane\]" \
        scan_clock_delay_$lane] added left
    puts [format "balance: lane %d scan_clk input %d delay cells, %.3f ns left" $lane $added $left]
}
delete_clock [get_clocks scan_probe]

# Port budgets count from the mean arrival at the registers, so the SDC is read again once the tree
# is there and at_mean_arrival can give its reference pins.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scene ss > $reports/cts_skew.txt

# CROSSING NETS
# A net between the two bands has to pass a channel between the SRAMs, and global routing takes it a
# millimetre or more round the crowded ones, which placement estimates do not see. Each such net gets
# a strong buffer beside its driver.
set block [ord::get_db_block]
set row_bottom [[$block getCoreArea] yMax]
set row_top [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr south [expr {$y < $row_bottom}]
        incr north [expr {$y > $row_top}]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$south && $north && $driver ne "" && [llength $loads]} {
        set box [$driver getBBox]
        buffer_loads $loads $crossing_buffer crossing_buffer_$crossing [list [$box xMin] [$box yMin]]
        incr crossing
    }
}
puts "crossing: $crossing nets between the bands buffered at their drivers"

# TIMING REPAIR
# scan_en is freed during repair so that the shift paths between scan flops get hold buffers as well.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/5_cts.odb

# TIMING AT SS AND FF
estimate_parasitics -placement
report_design_area > $reports/cts_area.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set worst 0
foreach pin [get_pins [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set listing [open $reports/cts_clock_slew.txt w]
puts $listing [format "worst clock pin slew at ss %.3f ns at %s" $worst $worst_pin]
close $listing
set summary [open $reports/cts_timing.txt w]
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        puts $summary [format "%-3s %-4s worst %8.3f ns  total %10.3f ns" $scene $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
}
close $summary
