proc fail {message} {
    puts "gray_report: FAIL $message"
    exit 1
}

# Longest data delay from a register's clock pin to the data pins of the given registers. The
# launching clock arrival is taken off, as set_max_delay -ignore_clock_latency does.
proc data_delay {launch captures} {
    set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
        fail "[get_full_name $launch] has no single clock pin"
    }
    # Read the clock arrival before the search, because a later query frees the paths.
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set paths [find_timing_paths -from $clock_pin -to $captures -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1 -unconstrained]
    if {$paths eq ""} {
        fail "no path from [get_full_name $launch]"
    }
    set worst {}
    foreach path $paths {
        set points [get_property $path points]
        set clock_to_output [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
        if {$clock_to_output < 0.0 || $clock_to_output > 5.0} {
            fail "path from [get_full_name $launch] is not launched at time zero"
        }
        set delay [expr {[get_property [lindex $points end] arrival] - $clock_arrival}]
        if {$worst eq "" || $delay > [lindex $worst 0]} {
            set worst [list $delay [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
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
    puts "gray_report: database $database"

    # SS CORNER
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
        puts "gray_report: parasitics from $::env(SPEF)"
    } else {
        set_wire_rc -signal -layer met2
        set_wire_rc -clock -layer met3
        estimate_parasitics -placement
        puts "gray_report: parasitics estimated from placement"
    }

    # GRAY POINTERS
    # The first synchronizer stages are found by name. Each one must be fed by exactly one
    # register, the Gray pointer bit, with no logic that could glitch in between.
    set registers [dict create]
    foreach cell [all_registers] {
        dict set registers [get_full_name $cell] 1
    }
    set failures {}
    puts ""
    puts [format "%-4s %-18s %-36s %6s %6s %6s %6s %6s %6s  %s" lane pointer "launching registers" bit0 bit1 bit2 bit3 worst spread result]
    foreach lane {0 1 2 3} {
        foreach {direction pointer synchronizer} {write "write, lane->core" write_pointer_sync read "read, core->lane" read_pointer_sync} {
            set first_stages [get_cells -quiet u_lane_rx$lane.$synchronizer.synchronizer_first*]
            if {[llength $first_stages] != 4} {
                fail "u_lane_rx$lane.$synchronizer has [llength $first_stages] first-stage flops, not 4"
            }
            set delays {}
            set launches {}
            foreach bit {0 1 2 3} {
                set first_stage [get_cells u_lane_rx$lane.$synchronizer.synchronizer_first\[$bit\]]
                set sources [get_fanin -flat -to [get_pins -of_objects $first_stage -filter "lib_pin_name == D"] -startpoints_only -only_cells]
                set launch [lindex $sources 0]
                if {[llength $sources] != 1 || ![dict exists $registers [get_full_name $launch]]} {
                    fail "[get_full_name $first_stage] is fed by [llength $sources] startpoints: [lmap cell $sources {get_full_name $cell}]"
                }
                lappend launches [get_full_name $launch]
                lappend delays [lindex [data_delay $launch $first_stage] 0]
            }
            set worst [tcl::mathfunc::max {*}$delays]
            set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
            set verdict pass
            if {$worst > 6.0} {
                set verdict FAIL
                lappend failures [format "lane %d %s pointer delay %.3f ns over 6.0" $lane $direction $worst]
            }
            if {$spread > 2.0} {
                set verdict FAIL
                lappend failures [format "lane %d %s pointer spread %.3f ns over 2.0" $lane $direction $spread]
            }
            regsub {\\?\[0\\?\]$} [lindex $launches 0] {[3:0]} launch_name
            puts [format "%-4d %-18s %-36s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %s" $lane $pointer $launch_name {*}$delays $worst $spread $verdict]
        }
    }

    # ELASTIC STORAGE
    # The read registers are every core_clk register that the storage reaches.
    puts ""
    set core_registers [dict create]
    foreach cell [all_registers -clock core_clk] {
        dict set core_registers [get_full_name $cell] 1
    }
    puts [format "%-4s %8s %14s %-36s %6s %6s  %s" lane storage "read registers" "worst endpoint" delay limit result]
    foreach lane {0 1 2 3} {
        set storage [get_cells -quiet u_lane_rx$lane.storage*]
        if {[llength $storage] == 0} {
            fail "no storage registers u_lane_rx$lane.storage*"
        }
        set reached [get_fanout -flat -from [get_pins -of_objects $storage -filter "direction == output"] -endpoints_only -only_cells]
        set read_registers [lmap cell $reached {expr {[dict exists $core_registers [get_full_name $cell]] ? $cell : [continue]}}]
        if {$read_registers eq ""} {
            fail "u_lane_rx$lane storage reaches no core_clk register"
        }
        set worst {0.0 none}
        foreach cell $storage {
            set result [data_delay $cell $read_registers]
            if {[lindex $result 0] > [lindex $worst 0]} {
                set worst $result
            }
        }
        set verdict pass
        if {[lindex $worst 0] > 10.0} {
            set verdict FAIL
            lappend failures [format "lane %d storage to read register %.3f ns over 10.0" $lane [lindex $worst 0]]
        }
        puts [format "%-4d %8d %14d %-36s %6.3f %6.1f  %s" $lane [llength $storage] [llength $read_registers] [lindex $worst 1] [lindex $worst 0] 10.0 $verdict]
    }
    puts ""

    # VERDICT
    foreach failure $failures {
        puts "gray_report: FAIL $failure"
    }
    if {$failures ne ""} {
        exit 1
    }
    puts "gray_report: PASS"
} on error {message} {
    fail $message
}
