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

set_dont_use $dont_use
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# CLOCK TREES
# Below a trunk only the listed nets get a tree, so the tap nets and the other clocks' roots are named.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {$clock_trunk} {
    set tree_nets [split [string trim [exec cat $build/reports/trunk_nets.txt]] "\n"]
    lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
repair_clock_nets

proc sink_groups {clock} {
    set groups {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        if {![string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $groups
}

proc arrivals {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
}

# A buffer in front of the given loads. It is put in through OpenDB, because insert_buffer -load_pins
# crashes on the clock nets here. Its net must not take the instance's name, or the written Verilog
# does not parse.
proc buffer_loads {iterms master_name name {location {}}} {
    set block [ord::get_db_block]
    set source [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$source getSigType]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    if {$location eq ""} {
        set location [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

proc mean_arrival {clock} {
    set values [arrivals [concat {*}[dict values [sink_groups $clock]]]]
    expr {[::tcl::mathop::+ {*}$values] / [llength $values]}
}

# CORE_CLK BALANCING
# The taps' trees differ in depth, and the SRAM clock pins hang alone on theirs. Every leaf net whose
# latest sink is more than clock_skew_window ahead of the latest core_clk sink gets a delay buffer in
# front of its sinks, one round at a time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_buffers 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set groups [sink_groups core_clk]
    set latest [tcl::mathfunc::max {*}[arrivals [concat {*}[dict values $groups]]]]
    set early {}
    dict for {net pins} $groups {
        if {[tcl::mathfunc::max {*}[arrivals $pins]] < $latest - $clock_skew_window} {
            lappend early $pins
        }
    }
    if {$early eq ""} {
        break
    }
    foreach pins $early {
        buffer_loads [lmap pin $pins {sta::sta_to_db_pin $pin}] $clock_delay_cell clock_balance_$balance_buffers
        incr balance_buffers
    }
    estimate_parasitics -placement
}
puts "balance: $balance_buffers delay buffers on core_clk leaf nets in $round rounds"

# AXI_CLK BALANCING
# axi_clk has a small tree at the west end, so delay cells go in at its root until its mean sink arrival
# is within axi_offset_target of core_clk's. Otherwise every 2:1 path would need hold buffers.
set axi_root [[[ord::get_db_block] findInst u_axi_clock_mux.multiplexer] findITerm X]
for {set round 0} {$round < 2 * $balance_rounds} {incr round} {
    set offset [expr {[mean_arrival core_clk] - [mean_arrival axi_clk]}]
    if {$offset < $axi_offset_target} {
        break
    }
    set cell [expr {$offset > 0.5 ? $axi_delay_cell : $clock_delay_cell}]
    set loads [lsearch -all -inline -not [[$axi_root getNet] getITerms] $axi_root]
    buffer_loads $loads $cell axi_clock_delay_$round
    estimate_parasitics -placement
}
puts [format "balance: axi_clk %d delay cells, mean %.3f ns behind core_clk" $round $offset]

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
repair_design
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
set summary [open $reports/cts_timing.txt w]
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        puts $summary [format "%-3s %-4s worst %8.3f ns  total %10.3f ns" $scene $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
}
close $summary
