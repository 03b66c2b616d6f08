source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# ECO ON THE ROUTED DATABASE
# Timing and electrical misses that are left after detailed routing are repaired on the extracted
# parasitics of the routed database. Only new and resized cells move and only the changed nets get new
# guides. The antenna diodes that detailed routing still needs go in here too, after the repair.

# DESIGN AND CORNERS
define_corners ss ff
read_liberty -corner ss $lib_ss
read_liberty -corner ff $lib_ff
foreach master $sram_masters {
    read_liberty -corner ss $build/lib/$master.lib
    read_liberty -corner ff $build/lib/${master}_fast.lib
}
# Round 1 repairs the routed database, round 2 the database of round 1, whose antenna diodes load
# nets that round 1 judged without them, and round 3 that of round 2: in the trials of r21 each round's
# routing of its changed nets left a new worst path or slew (one endpoint at -0.177 ns and a 0.91 ns
# slew after round 2), and a third round repairs those on their own extraction.
#
# Rounds 4 to 6 are electrical rounds on 5_6_eco itself: each routing of changed nets also moves
# neighbouring wires, and in r25 and in replays of its round 3 the last round left new slew misses
# (a flop's net rerouted from 23 to 44 fF of wire, 0.61 to 0.94 ns). An electrical round runs
# neither repair_design nor repair_timing nor the shift hold cells: it mends only what its own
# extraction shows over a slew, capacitance or antenna limit, so it changes a few nets. A round with
# nothing to mend writes nothing and exits with code 4, and the flow stops there.
set round_number [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set electrical_round [expr {$round_number > 3}]
if {$electrical_round} {
    set eco_in 5_6_eco
    set eco_out 5_6_eco
    set spef_tag 5_6_eco_round${round_number}_before
} else {
    set eco_in [dict get {1 5_route 2 5_4_eco 3 5_5_eco} $round_number]
    set eco_out [dict get {1 5_4_eco 2 5_5_eco 3 5_6_eco} $round_number]
    set spef_tag ${eco_out}_before
}
read_db $build/$eco_in.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use [concat $dont_use $repair_dont_use]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# The route stage gave the SRAM inputs their gate area in its own session; the database keeps it, and
# this is checked, so that antenna repair here sees the same nets.
foreach name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area NULL
        }
    }
}

# The route stage took the diode cell's gate area out of the database (flow/route.tcl, DIODE ANTENNA
# VIEW); it is taken out again here, so that the diodes put in here are judged by their diffusion alone.
# createDefaultAntennaModel sets the pin's model back to empty.
[[[ord::get_db] findMaster $diode_cell] findMTerm DIODE] createDefaultAntennaModel

source flow/clock_balance.tcl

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

# Detailed routing on the patched database can stop on a pin that has lost every access point
# (DRT-1231), on nets that the repair did not touch, and a second routing in the same session keeps the
# broken state. The pin is then added to eco_retry.txt and the stage exits with code 3, and the flow
# runs it again: the repair repeats exactly, and the wires of every net within 5 um of each listed
# pin's cell are destroyed with the changed ones. The pin is read from this stage's log (ECO_LOG).
set retry_file $build/reports/eco_retry_$round_number.txt
set retry_pins [expr {[file exists $retry_file] ? [split [string trim [exec cat $retry_file]] "\n"] : {}}]

proc destroy_near {pin} {
    set block [ord::get_db_block]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set name [string range $pin 0 [expr {[string last "/" $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name for the pin without access"
    }
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin
            || [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [dict size $nets] nets near $pin destroyed"
}

proc route_eco {{end_iteration ""}} {
    global reports route_end_iteration retry_file round_number
    if {$end_iteration eq ""} {
        set end_iteration $route_end_iteration
    }
    if {![catch {detailed_route -output_drc $reports/eco${round_number}_drc.rpt -droute_end_iter $end_iteration \
                     -save_guide_updates -verbose 1} message]} {
        return
    }
    set log [open $::env(ECO_LOG)]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$found eq ""} {
        error "eco: detailed routing stopped: $message"
    }
    set listing [open $retry_file a]
    puts $listing [lindex $found end]
    close $listing
    puts "eco: [lindex $found end] has no access point; listed for the next attempt"
    exit 3
}

# A net's signature: its pins with their cells' masters and places. A net whose signature changes
# through the repair loses its detailed wires.
proc signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# The parasitics come from flow/extract.tcl, run on the input database just before this session. The
# placement estimate goes in first and the extraction over it: then every net is timed on its extracted
# wires, and the nets that repair changes are estimated again on the wire model, not on wire load models
# (EST-0027), which left them without wires. Repair on wire load models claimed -0.362 to +0.073 ns
# with three resizes and four pin swaps in r20's second round, and the routed result was -0.180.
estimate_parasitics -placement
foreach scene {ss ff} {
    read_spef -corner $scene $build/${spef_tag}_$scene.spef
}
report_slack $reports/eco${round_number}_timing_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco${round_number}_electrical_before.txt

set block [ord::get_db_block]
set before [signatures]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SLEWS THAT REPAIR LEAVES
# repair_design sizes and buffers on its own wire estimates, so a routed net whose extracted slew is
# over the limit can keep its driver when the estimate is under it: crossing_buffer_69's net passed
# 0.77 ns through both rounds of r20 (limit 0.75), and in r24's last round repair took _43131_ from
# a32oi_2 to a32oi_4 for a 0.92 ns extracted slew, which its estimate then passed and its routed
# net left at 0.78. The signal drivers with a pin over the limit less the margin are therefore listed
# on the input's extraction before repair, and again after it, and mended after repair as below.
proc usable {name} {
    global dont_use repair_dont_use
    foreach pattern [concat $dont_use $repair_dont_use] {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}
set slew_limit [expr {0.75 * (1 - $eco_slew_margin / 100.0)}]
# Adds each signal driver of a net with a pin over slew_limit to the dict driver_pins (cell -> pins).
proc list_slew_drivers {} {
    global slew_limit driver_pins
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set driver_pins [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver] 1
            }
        }
    }
}
set driver_pins {}
list_slew_drivers
puts "eco: [dict size $driver_pins] drivers over the slew limit on the extraction"

# REPAIR
remove_fillers
global_route -start_incremental

# AXI_CLK ON THE EXTRACTION
# The clock tree stage balanced axi_clk against core_clk on estimates, and the routed core trunk can
# come out later than planned (0.765 ns in r13). The first round adds delay cells at the axi_clk root
# until its mean sink arrival is within axi_offset_target of core_clk's on the extracted parasitics.
if {$round_number == 1} {
    set axi_root [[$block findInst u_axi_clock_mux.multiplexer] findITerm X]
    set added 0
    set offset [expr {[mean_arrival core_clk] - [mean_arrival axi_clk]}]
    while {$offset > $axi_offset_target + $axi_eco_step / 2 && $added < 4} {
        set loads [lsearch -all -inline -not [[$axi_root getNet] getITerms] $axi_root]
        set box [[$axi_root getInst] getBBox]
        buffer_loads $loads $clock_delay_cell axi_clock_eco_$added [list [$box xMin] [$box yMin]]
        incr added
        set offset [expr {$offset - $axi_eco_step}]
    }
    puts [format "eco: axi_clk %d delay cells, mean about %.3f ns behind core_clk" $added $offset]
}

if {!$electrical_round} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin -repair_tns 100
    set_case_analysis 0 [get_ports scan_en]
}

# LONE REGISTERS ON CLOCK BRANCHES
# The tree builder can hang a register of an AXI or lane tree on a branch net beside the leaf buffers
# that the net drives. In r27 u_lane_rx0.lane_buffer_high sat 150 um from clkbuf_1_0 on such a net and
# its clock pin passed 153.6 ps at tt (limit 150). The first round gives each such register a leaf
# buffer beside it, which also gives it the leaf stage of the other registers of its tree. This comes
# after repair, which stops on cells put in after the extraction was read (EST-0104), and rounds 2 and 3
# repair on the new tree.
if {$round_number == 1} {
    set lone 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                lappend registers $iterm
            } elseif {[string match *__clkbuf_* [$master getName]]} {
                incr buffers
            }
        }
        if {$buffers < 2} {
            continue
        }
        foreach iterm $registers {
            set box [[$iterm getInst] getBBox]
            buffer_loads [list $iterm] $clock_leaf_buffer lone_clock_$lone [list [$box xMin] [$box yMin]]
            puts "eco: [[$iterm getInst] getName] on [$net getName] given its own leaf buffer"
            incr lone
        }
    }
    puts "eco: $lone registers on clock branch nets given a leaf buffer"
}

# Each listed driver takes the smallest larger size of its cell that brings its nets under the limit,
# as long as its larger input pins keep the nets that drive them under the limit too: in r25's last
# round five cells taken to their largest size (xnor2_2 to xnor2_4, nor2_2 to nor2_8) loaded their
# fan-in nets to up to 1.13 ns. A fan-in net is timed here on its extracted wires, but it is routed
# again when the resized cell moves: _39266_'s net, 0.65 ns with xnor2_4 on its extraction in a replay
# of that round, came out at 0.96 ns. A fan-in net may therefore reach only eco_fanin_slew, or stay
# where it was if it was over that already. A logic driver that no size mends keeps its cell and gets a buffer at its output that takes the
# net's loads; _64846_ (a21oi_4, the largest a21oi) drove 80 fF to wire615 at 0.88 ns from r24's
# routed database to its end, left alone by repair_design in all three rounds. After each pass the
# drivers over the limit are listed again, for up to three passes.
proc nets_slew {cell direction} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == $direction"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
            set slew [get_property $other slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# A buffer or inverter at its largest size over the limit drives a long route, so it gets a repeater
# halfway along the routed path to its farthest load, and the loads beyond that point move to the
# repeater. In r27 the first round's antenna resizes rerouted crossing_buffer_37_net (buf_16), whose
# 15 um channel between bank0 and bank1 the incremental global route then found full: the net went
# round bank1 through the next channel, 0.089 to 0.305 pF, and reached 1.154 ns at ss. Routing it
# again alone took the same path. The wire is read as a graph of its points, and the repeater goes at
# the first point past halfway that lies outside every macro, where rows can take it.
# Orders points by their distance from a.
proc along {a p q} {
    set dp [expr {abs([lindex $p 0] - [lindex $a 0]) + abs([lindex $p 1] - [lindex $a 1])}]
    set dq [expr {abs([lindex $q 0] - [lindex $a 0]) + abs([lindex $q 1] - [lindex $a 1])}]
    expr {$dp < $dq ? -1 : ($dp > $dq ? 1 : 0)}
}

# The point of a wire graph nearest to the centre of a pin's box.
proc nearest {edges box} {
    set best ""
    set distance 0
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach point [dict keys $edges] {
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $point
            set distance $d
        }
    }
    return $best
}

proc route_repeater {pin name} {
    global eco_slew_buffer
    set block [ord::get_db_block]
    set driver [sta::sta_to_db_pin [get_pins $pin]]
    set net [$driver getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }

    # WIRE AS A GRAPH
    # The wire is a set of short paths that meet at vias, inside each other's segments or within a wire
    # width of each other, so points closer than snap are taken as one, and every segment is split at
    # each point that lies on it.
    set snap 300
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set points {}
    set previous ""
    set junctions {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set junction [$decoder getJunctionValue]
            set previous [expr {[dict exists $junctions $junction] ? [dict get $junctions $junction] : ""}]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set point ""
            foreach known $points {
                if {abs([lindex $known 0] - $x) <= $snap && abs([lindex $known 1] - $y) <= $snap} {
                    set point $known
                    break
                }
            }
            if {$point eq ""} {
                set point [list $x $y]
                lappend points $point
            }
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
        dict set junctions [$decoder getJunctionId] $previous
    }
    set edges {}
    foreach segment $segments {
        lassign $segment a b
        lassign $a xa ya
        lassign $b xb yb
        set stops [list $a $b]
        foreach point $points {
            lassign $point x y
            if {$point eq $a || $point eq $b} {
                continue
            }
            if {(abs($xa - $xb) <= $snap && abs($x - $xa) <= $snap && ($y - $ya) * ($y - $yb) < 0)
                || (abs($ya - $yb) <= $snap && abs($y - $ya) <= $snap && ($x - $xa) * ($x - $xb) < 0)} {
                lappend stops $point
            }
        }
        set stops [lsort -command [list along $a] $stops]
        foreach from_point [lrange $stops 0 end-1] to_point [lrange $stops 1 end] {
            set length [expr {abs([lindex $to_point 0] - [lindex $from_point 0]) + abs([lindex $to_point 1] - [lindex $from_point 1])}]
            dict lappend edges $from_point [list $to_point $length]
            dict lappend edges $to_point [list $from_point $length]
        }
    }
    if {[dict size $edges] == 0} {
        return 0
    }

    # Paths also meet through a pin's own shape, so each pin joins every point on its box.
    set centres {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set joined 0
        foreach point [dict keys $edges] {
            lassign $point x y
            if {$x >= [$box xMin] - $snap && $x <= [$box xMax] + $snap && $y >= [$box yMin] - $snap && $y <= [$box yMax] + $snap} {
                set length [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                dict lappend edges $centre [list $point $length]
                dict lappend edges $point [list $centre $length]
                set joined 1
            }
        }
        if {!$joined} {
            set point [nearest $edges $box]
            set length [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
            dict lappend edges $centre [list $point $length]
            dict lappend edges $point [list $centre $length]
        }
        dict set centres $iterm $centre
    }

    # DISTANCES FROM THE DRIVER
    set start [dict get $centres $driver]
    set reach [dict create $start 0]
    set from [dict create]
    set open [list $start]
    while {[llength $open] > 0} {
        set point [lindex $open 0]
        set open [lrange $open 1 end]
        foreach edge [dict get $edges $point] {
            lassign $edge next length
            set d [expr {[dict get $reach $point] + $length}]
            if {![dict exists $reach $next] || $d < [dict get $reach $next]} {
                dict set reach $next $d
                dict set from $next $point
                lappend open $next
            }
        }
    }
    set loads {}
    set farthest ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set point [dict get $centres $iterm]
        if {![dict exists $reach $point]} {
            puts "eco: $pin has a load that its wire graph does not reach, no repeater"
            return 0
        }
        set d [dict get $reach $point]
        lappend loads [list $iterm $d]
        if {$farthest eq "" || $d > [dict get $reach $farthest]} {
            set farthest $point
        }
    }
    set half [expr {[dict get $reach $farthest] / 2.0}]

    # REPEATER PLACE
    set path [list $farthest]
    while {[dict exists $from [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $from [lindex $path 0]]]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [$inst getBBox]
        }
    }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set place ""
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set reach_a [dict get $reach $a]
        set reach_b [dict get $reach $b]
        if {$reach_b < $half} {
            continue
        }
        lassign $a xa ya
        lassign $b xb yb
        set length [expr {$reach_b - $reach_a}]
        set candidates [list [expr {max(0, $half - $reach_a)}]]
        foreach box $macros {
            foreach edge [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] {
                if {$xa != $xb && ($edge - $xa) * ($edge - $xb) <= 0} {
                    lappend candidates [expr {abs($edge - $xa)}]
                }
            }
            foreach edge [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] {
                if {$ya != $yb && ($edge - $ya) * ($edge - $yb) <= 0} {
                    lappend candidates [expr {abs($edge - $ya)}]
                }
            }
        }
        lappend candidates $length
        foreach offset [lsort -real $candidates] {
            if {$offset < $half - $reach_a || $offset > $length} {
                continue
            }
            set fraction [expr {$length > 0 ? double($offset) / $length : 0.0}]
            set x [expr {round($xa + ($xb - $xa) * $fraction)}]
            set y [expr {round($ya + ($yb - $ya) * $fraction)}]
            set inside 0
            foreach box $macros {
                if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
                    && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set place [list $x $y]
                set place_reach [expr {$reach_a + $offset}]
                break
            }
        }
        if {$place ne ""} {
            break
        }
    }
    if {$place eq ""} {
        return 0
    }
    set moved {}
    foreach load $loads {
        if {[lindex $load 1] > $place_reach} {
            lappend moved [lindex $load 0]
        }
    }
    if {[llength $moved] == 0} {
        return 0
    }
    buffer_loads $moved $eco_slew_buffer $name $place
    puts [format "eco: %s repeated by %s at (%.1f, %.1f) um, %d of %d loads beyond it, %.0f of %.0f um along its route" \
        $pin $name {*}[lmap value $place {expr {$value / 1000.0}}] [llength $moved] [llength $loads] \
        [expr {$place_reach / 1000.0}] [expr {2 * $half / 1000.0}]]
    return 1
}

list_slew_drivers
set upsized 0
set slew_buffers 0
set handled {}
for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass > 1} {
        set driver_pins {}
        list_slew_drivers
    }
    set fresh 0
    dict for {cell pins} $driver_pins {
        if {[dict exists $handled $cell] || [get_cells -quiet $cell] eq ""} {
            continue
        }
        dict set handled $cell 1
        incr fresh
        set master [get_property [get_cells $cell] ref_name]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
            continue
        }
        set candidates {}
        foreach candidate [get_lib_cells -quiet */${family}_*] {
            set name [get_name $candidate]
            if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && [usable $name]} {
                lappend candidates [list $other $candidate]
            }
        }
        set fanin_limit [expr {max($eco_fanin_slew, [nets_slew $cell input])}]
        set original [lindex [get_lib_cells */$master] 0]
        set chosen ""
        set loadable ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            replace_cell [get_cells $cell] [lindex $candidate 1]
            if {[nets_slew $cell input] > $fanin_limit} {
                break
            }
            set loadable $candidate
            if {[nets_slew $cell output] <= $slew_limit} {
                set chosen $candidate
                break
            }
        }
        if {$chosen ne ""} {
            replace_cell [get_cells $cell] [lindex $chosen 1]
            puts "eco: $cell $master to ${family}_[lindex $chosen 0] for slew"
            incr upsized
        } elseif {![regexp {__(buf|clkbuf|inv|clkinv)$} $family]} {
            replace_cell [get_cells $cell] $original
            foreach pin [dict keys $pins] {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                    continue
                }
                set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
                set box [$iterm getBBox]
                set name slew_buffer_${round_number}_$slew_buffers
                buffer_loads $loads $eco_slew_buffer $name [list [$box xMin] [$box yMin]]
                puts "eco: $pin ($master) buffered by $name for slew"
                incr slew_buffers
            }
        } elseif {$loadable ne ""} {
            replace_cell [get_cells $cell] [lindex $loadable 1]
            puts "eco: $cell $master to ${family}_[lindex $loadable 0] for slew, short of the limit"
            incr upsized
        } else {
            replace_cell [get_cells $cell] $original
            set repeated 0
            foreach pin [dict keys $pins] {
                set name slew_repeater_${round_number}_$slew_buffers
                if {[catch {route_repeater $pin $name} done]} {
                    puts "eco: no repeater for $pin: $done"
                    set done 0
                }
                if {$done} {
                    incr slew_buffers
                    incr repeated
                }
            }
            if {$repeated == 0} {
                puts "eco: $cell $master kept, no size mends its slew"
            }
        }
    }
    if {$fresh == 0} {
        break
    }
}
puts "eco: $upsized drivers resized and $slew_buffers buffered for extracted slew"

# GATES UNDER ANTENNA MISSES
# A side-area violation on met1 outlasts any number of diodes, and repair_antennas -jumper_only put in
# no jumper for it: in r23 bank_write_address[10] kept a ratio of 414 against 400 at _37333_/A0
# (mux2_1) from the first round to the last. The ratio is taken over the gate's area, so each gate that misses on the input database
# takes the next size of its cell with a larger input gate (mux2_2: 0.159 against 0.126 um2).
check_antennas -report_file $reports/eco${round_number}_antennas_before.rpt
set antenna_gates {}
set pin ""
foreach line [split [exec cat $reports/eco${round_number}_antennas_before.rpt] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> name master]} {
        set pin [list $name $master]
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
        dict set antenna_gates {*}$pin
    }
}
set resized_gates 0
dict for {name master} $antenna_gates {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        continue
    }
    set next ""
    foreach cell [get_lib_cells */${family}_*] {
        set other [get_name $cell]
        if {[regexp {_([0-9]+)$} $other -> other_size] && $other_size > $size && [usable $other]
            && ($next eq "" || $other_size < [lindex $next 0])} {
            set next [list $other_size $cell]
        }
    }
    if {$next ne ""} {
        replace_cell [get_cells $name] [lindex $next 1]
        puts "eco: $name $master to ${family}_[lindex $next 0] for an antenna ratio"
        incr resized_gates
    }
}
puts "eco: [dict size $antenna_gates] gates under antenna misses, $resized_gates resized"

# MACRO OUTPUTS
# Repair leaves a macro output over its capacitance limit alone: u_refbins.macro/dout0[2] carried
# 40.9 fF (limit 27.6) through all three rounds of r23 on a 30 um net that the router took round
# the macro's keep-out. Such a pin gets a buffer at its edge, which takes the net's loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set macro_buffers 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    set box [$iterm getBBox]
    buffer_loads $loads $macro_output_buffer macro_output_buffer_${round_number}_$macro_buffers \
        [list [$box xMin] [$box yMin]]
    incr macro_buffers
}
puts "eco: $macro_buffers macro outputs over their capacitance limit buffered"

# HOLD IN SHIFT MODE
# flow/shift_hold.tcl timed this round's input in shift mode on the same extraction and listed the delay
# cells that the synchronizer inputs between scan_clk trees need; they go in here, in the same order
# and with the same names.
set shift_list $reports/shift_hold_$round_number.txt
if {$electrical_round} {
    set shift_list ""
} elseif {![file exists $shift_list]} {
    error "eco: no $shift_list; flow/shift_hold.tcl runs before each round"
}
set shift_cells 0
foreach line [expr {$shift_list eq "" ? {} : [split [string trim [exec cat $shift_list]] "\n"]}] {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line " "] name mterm cell
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
        error "eco: shift hold list names $name/$mterm, which this database does not have"
    }
    buffer_loads [list [$inst findITerm $mterm]] $cell shift_hold_${round_number}_$shift_cells
    incr shift_cells
}
puts "eco: $shift_cells delay cells for hold in shift"
if {$electrical_round && $upsized + $slew_buffers + $resized_gates + $macro_buffers == 0} {
    puts "eco: round $round_number has nothing to mend"
    exit 4
}

# Unchanged cells are locked while the new and resized ones are legalized. Tie cells stay free,
# because the legalizer keeps padding only around cells that it may move: a locked conb_1 let a new
# hold buffer into its padding in r13. A tie cell that has to move is caught by the net signatures.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq $master && $master ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets changed and routed again"
foreach pin $retry_pins {
    destroy_near $pin
}
global_route -end_incremental

# DETAILED ROUTE
# Only the changed nets are routed again, so the wires that the extraction timed stay as they were. r18
# and r20 routed every wire again in the first round, which took new detours (r18: -0.088 ns before
# the round, -0.999 ns after it; r20: -0.068 to -0.362 ns). Incremental routing of r17's 591 changed
# nets stalled among 9,391 violations with the ECO's antenna diodes; the diodes now go in at global
# route. If the incremental routing still ends with violations, every wire is routed again.
route_eco $eco_incremental_iterations
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco${round_number}_drc.rpt]]]
if {$markers > 0} {
    puts "eco: incremental routing left $markers violations, every wire routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_eco
}

# ANTENNAS
# Each round of diodes is followed by an incremental detailed route.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
    if {![repair_antennas $diode_cell -iterations 1 -ratio_margin 30]} {
        break
    }
    route_eco
}
puts "eco antenna repair: $round rounds"
check_antennas -report_file $reports/eco${round_number}_antennas.rpt
global_connect
write_db $build/$eco_out.odb
