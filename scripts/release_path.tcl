proc fail {message} {
    puts "release_path: FAIL $message"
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
    puts "release_path: database $database"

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
        puts "release_path: parasitics from $::env(SPEF)"
    } else {
        source flow/wire_rc.tcl
        estimate_parasitics -placement
        puts "release_path: parasitics estimated from placement"
    }

    # FLAGS AND READ POINTERS
    set flags {}
    set pointers {}
    foreach lane {0 1 2 3} {
        set flag [get_cells -quiet u_lane_rx$lane.head_marker]
        if {[llength $flag] != 1} {
            fail "no head-is-marker register u_lane_rx$lane.head_marker"
        }
        lappend flags [get_pins -of_objects $flag -filter "is_clock"]
        # Synthesis merges the top bit of the binary and Gray pointers, so both sets are taken.
        set pointer [get_cells -quiet "u_lane_rx$lane.read_pointer\[*\] u_lane_rx$lane.read_gray\[*\]"]
        if {[llength $pointer] < 4} {
            fail "u_lane_rx$lane has [llength $pointer] read pointer registers"
        }
        lappend pointers $pointer
    }

    # SLACK FROM EVERY FLAG TO EVERY POINTER
    # Every flag must reach every pointer, because the release is the AND of all four.
    set failures {}
    set worst {}
    puts ""
    puts [format "%-14s %9s %9s %9s %9s  %s" "read pointer" "flag 0" "flag 1" "flag 2" "flag 3" result]
    foreach lane {0 1 2 3} {
        set slacks {}
        foreach flag $flags {
            set path [find_timing_paths -from $flag -to [lindex $pointers $lane] -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {$path eq ""} {
                fail "no timed path from [get_full_name $flag] to u_lane_rx$lane.read_pointer"
            }
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                fail "path from [get_full_name $flag] to u_lane_rx$lane.read_pointer has no slack ($slack)"
            }
            lappend slacks $slack
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $flag] [get_full_name [get_property $path endpoint]]]
            }
        }
        set verdict [expr {[tcl::mathfunc::min {*}$slacks] < 0.0 ? "FAIL" : "pass"}]
        puts [format "%-14s %9.3f %9.3f %9.3f %9.3f  %s" u_lane_rx$lane {*}$slacks $verdict]
    }
    puts ""
    puts [format "release_path: worst slack %.3f ns from %s to %s" {*}$worst]

    # VERDICT
    if {[lindex $worst 0] < 0.0} {
        fail [format "the release path misses a core cycle by %.3f ns" [expr {-[lindex $worst 0]}]]
    }
    puts "release_path: PASS"
} on error {message} {
    fail $message
}
