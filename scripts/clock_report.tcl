proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

try {
    # INPUTS
    cd [file normalize [file dirname [info script]]/..]
    if {[info exists ::env(DATABASE)]} {
        set database $::env(DATABASE)
    } else {
        set databases [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} [glob -nocomplain build/flow/*.odb]]
        if {$databases eq ""} {
            fail "no database under build/flow and DATABASE is not set"
        }
        set database [lindex $databases end]
    }
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
    foreach path [list $database $sdc] {
        if {![file exists $path]} {
            fail "missing $path"
        }
    }
    puts "clock_report: database $database"

    # SS CORNER
    # The SRAMs have a typical view only, so every figure that includes their pins is an estimate.
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    }
    read_db $database
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
        puts "clock_report: parasitics from $::env(SPEF)"
    } else {
        source flow/wire_rc.tcl
        estimate_parasitics -placement
        puts "clock_report: parasitics estimated from placement"
    }

    # SINK ARRIVALS
    # A sink is a register or macro clock pin. Clock gates are part of the tree, not sinks.
    # The tree counts as built when most sinks hang below a buffer or inverter, directly or
    # through a clock gate, because an unbuilt tree drives them from the root mux or a gate on it.
    set results {}
    set failures {}
    foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 axi_clk} {
        if {[get_clocks -quiet $clock] eq ""} {
            fail "clock $clock is not defined by $sdc"
        }
        set arrivals {}
        set buffered 0
        set macro_pins 0
        foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match "*dlclkp*" $master]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                fail "no arrival at [get_full_name $pin] (got '$arrival')"
            }
            lappend arrivals $arrival
            if {[string match "sky130_sram_*" $master]} {
                incr macro_pins
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set driver_cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
            if {$driver_cell ne "" && [string match "*dlclkp*" [get_property $driver_cell ref_name]]} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $driver_cell]/CLK]] -filter "direction == output"]
            }
            if {$driver ne "" && [regexp {__(clk)?(buf|inv)} [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr buffered
            }
        }
        if {$arrivals eq ""} {
            fail "clock $clock reaches no register"
        }
        set sorted [lsort -real $arrivals]
        set count [llength $sorted]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
        set tree [expr {2 * $buffered > $count ? "built" : "no tree"}]
        dict set results $clock [dict create count $count macros $macro_pins earliest $earliest latest $latest mean $mean tree $tree]
    }

    # LATEST CORE_CLK PATHS
    # The stages to the latest sink behind a clock gate and to the latest sink without one, walked
    # back from the sink to the root mux. An inverter hands on the other edge, so the walk follows it.
    proc stage_list {sink} {
        set rows {}
        set pin $sink
        set edge rise
        while {1} {
            set net [get_nets -quiet -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set inverting [regexp {__(clk)?inv} $master]
            set input_edge [expr {$inverting ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
            set input ""
            foreach name {A CLK A0} {
                set input [get_pins -quiet [get_full_name $cell]/$name]
                if {$input ne ""} {
                    break
                }
            }
            set out [get_property $driver arrival_max_$edge]
            set at [get_property $pin arrival_max_$edge]
            set in [expr {$input eq "" ? $out : [get_property $input arrival_max_$input_edge]}]
            set from [[sta::sta_to_db_pin $driver] getBBox]
            set to [[sta::sta_to_db_pin $pin] getBBox]
            set run [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
            set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
            lappend rows [list [get_full_name $cell] [string map {sky130_fd_sc_hd__ ""} $master] \
                [expr {$out - $in}] [expr {$at - $out}] $at [get_property $pin slew_max] $fanout $run]
            if {[string match "*clock_mux*" [get_full_name $cell]] || $input eq ""} {
                break
            }
            set pin $input
            set edge $input_edge
        }
        return [lreverse $rows]
    }
    set latest_gated {}
    set latest_free {}
    foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match "*dlclkp*" $master]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set kind [expr {[string match "*dlclkp*" [get_property [get_cells -of_objects $driver] ref_name]] ? "latest_gated" : "latest_free"}]
        set arrival [get_property $pin arrival_max_rise]
        if {[set $kind] eq "" || $arrival > [lindex [set $kind] 1]} {
            set $kind [list $pin $arrival]
        }
    }
    set earliest_sink {}
    foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
        if {![string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest_sink eq "" || $arrival < [lindex $earliest_sink 1]} {
                set earliest_sink [list $pin $arrival]
            }
        }
    }
    foreach {title kind} {"latest gated sink" latest_gated "latest sink without a gate" latest_free "earliest sink" earliest_sink} {
        if {[set $kind] eq ""} {
            continue
        }
        set sink [lindex [set $kind] 0]
        puts ""
        puts "core_clk stages to the $title, [get_full_name $sink] (ss, ns)"
        puts [format "  %-44s %-12s %6s %6s %7s %6s %6s %7s" instance cell cell wire arrival slew fanout "run um"]
        foreach row [stage_list $sink] {
            puts [format "  %-44s %-12s %6.3f %6.3f %7.3f %6.3f %6d %7.0f" {*}$row]
        }
    }

    # BACK-TO-BACK CLOCK BUFFERS
    # A buffer or inverter of core_clk whose only load is another one, placed within 100 um, is a
    # stage that a tap or leaf driver would have saved.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pending [list [[[$block findInst u_core_clock_mux.multiplexer] findITerm X] getNet]]
    set seen {}
    set back_to_back {}
    set stages 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {__((clk)?(buf|inv|dly)|s?dlclkp)} [[$inst getMaster] getName]]} {
                incr stages
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend pending [$other getNet]
                    }
                }
                set source [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
                if {[llength $loads] == 1 && $source ne "" && [regexp {__(clk)?(buf|inv|dly)} [[$source getMaster] getName]]} {
                    lassign [$source getLocation] x0 y0
                    lassign [$inst getLocation] x1 y1
                    if {abs($x0 - $x1) + abs($y0 - $y1) < 100 * $micron} {
                        lappend back_to_back "[$source getName] -> [$inst getName]"
                    }
                }
            }
        }
    }
    puts ""
    puts "core_clk: $stages buffers, inverters and gates, [llength $back_to_back] back to back"
    foreach pair $back_to_back {
        puts "  back to back: $pair"
        lappend failures "core_clk back-to-back clock buffers $pair"
    }

    # LIMITS
    set limits {core_clk {3.5 0.7} lane_clk0 {3.0 0.5} lane_clk1 {3.0 0.5} lane_clk2 {3.0 0.5} lane_clk3 {3.0 0.5}}
    set macro_clock_pins [llength [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]]
    if {$macro_clock_pins == 0 || [dict get $results core_clk macros] != $macro_clock_pins} {
        lappend failures "core_clk reaches [dict get $results core_clk macros] of $macro_clock_pins macro clock pins"
    }

    puts ""
    puts [format "%-10s %6s %6s %-8s %9s %6s %7s %6s  %s" clock sinks macros tree insertion limit skew limit result]
    dict for {clock limit} $limits {
        dict with results $clock {
            set insertion $latest
            set skew [expr {$latest - $earliest}]
            lassign $limit insertion_limit skew_limit
            set verdict pass
            if {$tree ne "built"} {
                set verdict FAIL
                lappend failures "$clock has no tree"
            }
            if {$insertion > $insertion_limit} {
                set verdict FAIL
                lappend failures [format "%s insertion %.3f ns over %.1f" $clock $insertion $insertion_limit]
            }
            if {$skew > $skew_limit} {
                set verdict FAIL
                lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
            }
            puts [format "%-10s %6d %6d %-8s %9.3f %6.1f %7.3f %6.1f  %s" $clock $count $macros $tree $insertion $insertion_limit $skew $skew_limit $verdict]
        }
    }

    # AXI BALANCE
    set core_mean [dict get $results core_clk mean]
    set axi_mean [dict get $results axi_clk mean]
    set offset [expr {$axi_mean - $core_mean}]
    set verdict [expr {abs($offset) <= 0.3 && [dict get $results axi_clk tree] eq "built" ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        lappend failures [format "axi_clk mean arrival %.3f ns against core_clk %.3f ns (%s)" $axi_mean $core_mean [dict get $results axi_clk tree]]
    }
    puts ""
    puts [format "%-10s %6s %-8s %9s %9s %7s %6s  %s" clock sinks tree "mean" "core mean" offset limit result]
    puts [format "%-10s %6d %-8s %9.3f %9.3f %7.3f %6.1f  %s" axi_clk [dict get $results axi_clk count] [dict get $results axi_clk tree] $axi_mean $core_mean $offset 0.3 $verdict]
    puts ""
    puts "clock_report: core_clk figures include the SRAM clock pins, whose model is typical-only, so they are estimates"

    # VERDICT
    foreach failure $failures {
        puts "clock_report: FAIL $failure"
    }
    if {$failures ne ""} {
        exit 1
    }
    puts "clock_report: PASS"
} on error {message} {
    fail $message
}
