proc fail {message} {
    puts "gray_report: FAIL $message"
    exit 1
}

# Table lines go to the log and, when REPORT names a file, to that file at the end.
set report_lines {}
proc table_line {line} {
    puts $line
    lappend ::report_lines $line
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
    set report_file [expr {[info exists ::env(REPORT)] ? [file normalize $::env(REPORT)] : ""}]
    if {$report_file ne ""} {
        file delete -force $report_file
    }
    foreach path [list $database $sdc] {
        if {![file exists $path]} {
            fail "missing $path"
        }
    }
    puts "gray_report: database $database"

    # Paths in the build folder are given from the checkout, whatever the build folder links to.
    proc shown {path} {
        set path [file normalize $path]
        set build [file normalize [file join [pwd] build]]
        if {[file exists $build] && [file type $build] eq "link"} {
            set target [file normalize [file join [file dirname $build] [file readlink $build]]]
            if {[string first $target/ $path] == 0} {
                return build/[string range $path [string length $target/] end]
            }
        }
        if {[string first [pwd]/ $path] == 0} {
            return [string range $path [string length [pwd]/] end]
        }
        return $path
    }

    # CORNER
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
    set cell_libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
    if {![dict exists $cell_libraries $corner]} {
        fail "CORNER is $corner, not ss or ff"
    }
    set parasitics "estimated from placement"
    if {[info exists ::env(SPEF)]} {
        set parasitics $::env(SPEF)
        if {![file exists $parasitics]} {
            fail "missing $parasitics"
        }
        # The flow names each extraction after its corner, so a mix-up is caught by name.
        set other [expr {$corner eq "ss" ? "ff" : "ss"}]
        if {[regexp "_${other}\\.spef" [file tail $parasitics]]} {
            fail "$parasitics is the $other extraction, but CORNER is $corner"
        }
    }

    # LIMITS
    # A limit can be tightened from the environment, to try the check, but never loosened.
    set limits {}
    foreach {name variable value} {pointer POINTER_LIMIT_NS 6.0 spread SPREAD_LIMIT_NS 2.0 storage STORAGE_LIMIT_NS 10.0} {
        if {[info exists ::env($variable)]} {
            if {![string is double -strict $::env($variable)] || $::env($variable) > $value} {
                fail "$variable is $::env($variable), and may only tighten the limit of $value ns"
            }
            set value $::env($variable)
        }
        dict set limits $name $value
    }
    set pointer_limit [dict get $limits pointer]
    set spread_limit [dict get $limits spread]
    set storage_limit [dict get $limits storage]

    # LIBRARIES AND PARASITICS
    # The SRAMs have only a typical view, which serves at both corners.
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    set cell_library [dict get $cell_libraries $corner]
    read_liberty $kit/sky130_fd_sc_hd/lib/$cell_library.lib
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    }
    read_db $database
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)]} {
        # OpenSTA only warns about SPEF names that the database lacks, which means another layout's
        # extraction, so the warnings are caught and fail the check.
        sta::redirect_string_begin
        set status [catch {read_spef $parasitics} message]
        set spef_messages [sta::redirect_string_end]
        if {$status} {
            fail "read_spef: $message"
        }
        if {[regexp -all {WARNING STA-} $spef_messages] > 0} {
            puts [string trimright $spef_messages]
            fail "$parasitics does not match $database ([regexp -all {WARNING STA-} $spef_messages] warnings)"
        }
    } else {
        set_wire_rc -signal -layer met2
        set_wire_rc -clock -layer met3
        estimate_parasitics -placement
    }

    table_line "Gray-bus report, generated by scripts/gray_report.tcl"
    table_line "corner      $corner ($cell_library, SRAMs at TT_1p8V_25C)"
    table_line "database    [shown $database]"
    table_line "parasitics  [expr {[info exists ::env(SPEF)] ? [shown $parasitics] : $parasitics}]"
    table_line "constraints $sdc"

    # GRAY POINTERS
    # The first synchronizer stages are found by name. Each one must be fed by exactly one
    # register, the Gray pointer bit, with no logic that could glitch in between.
    set registers [dict create]
    foreach cell [all_registers] {
        dict set registers [get_full_name $cell] 1
    }
    set failures {}
    table_line ""
    table_line [format "Gray pointers, launch to first synchronizer flop (ns), limits %.3f worst and %.3f spread" $pointer_limit $spread_limit]
    table_line [format "%-4s %-18s %-36s %6s %6s %6s %6s %6s %6s  %s" lane pointer "launching registers" bit0 bit1 bit2 bit3 worst spread result]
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
            if {$worst > $pointer_limit} {
                set verdict FAIL
                lappend failures [format "lane %d %s pointer delay %.3f ns over %.3f" $lane $direction $worst $pointer_limit]
            }
            if {$spread > $spread_limit} {
                set verdict FAIL
                lappend failures [format "lane %d %s pointer spread %.3f ns over %.3f" $lane $direction $spread $spread_limit]
            }
            regsub {\\?\[0\\?\]$} [lindex $launches 0] {[3:0]} launch_name
            table_line [format "%-4d %-18s %-36s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %s" $lane $pointer $launch_name {*}$delays $worst $spread $verdict]
        }
    }

    # ELASTIC STORAGE
    # The read registers are every core_clk register that the storage reaches.
    table_line ""
    set core_registers [dict create]
    foreach cell [all_registers -clock core_clk] {
        dict set core_registers [get_full_name $cell] 1
    }
    table_line "Elastic storage to core read register (ns)"
    table_line [format "%-4s %8s %14s %-36s %6s %6s  %s" lane storage "read registers" "worst endpoint" delay limit result]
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
        if {[lindex $worst 0] > $storage_limit} {
            set verdict FAIL
            lappend failures [format "lane %d storage to read register %.3f ns over %.3f" $lane [lindex $worst 0] $storage_limit]
        }
        table_line [format "%-4d %8d %14d %-36s %6.3f %6.3f  %s" $lane [llength $storage] [llength $read_registers] [lindex $worst 1] [lindex $worst 0] $storage_limit $verdict]
    }
    table_line ""

    # VERDICT
    foreach failure $failures {
        table_line "gray_report: FAIL $corner $failure"
    }
    if {$failures eq ""} {
        table_line "gray_report: PASS $corner"
    }
    if {$report_file ne ""} {
        file mkdir [file dirname $report_file]
        set channel [open $report_file w]
        puts $channel [join $report_lines "\n"]
        close $channel
        puts "gray_report: table written to $report_file"
    }
    if {$failures ne ""} {
        exit 1
    }
} on error {message} {
    fail $message
}
