proc fail {message} {
    puts "clock_insertion: FAIL $message"
    exit 1
}

set script [file normalize [info script]]

try {
    # INPUTS
    cd [file normalize [file dirname [info script]]/..]
    set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
    set stem [file rootname $database]
    set spef_ss [expr {[info exists ::env(SPEF_SS)] ? $::env(SPEF_SS) : "${stem}_ss.spef"}]
    set spef_ff [expr {[info exists ::env(SPEF_FF)] ? $::env(SPEF_FF) : "${stem}_ff.spef"}]
    set scratch [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/clock_insertion"}]
    set spef_tt [expr {[info exists ::env(SPEF_TT)] ? $::env(SPEF_TT) : "$scratch/[file tail $stem]_tt.spef"}]
    set kit $::env(PDK_ROOT)/sky130A/libs.ref

    # ONE CORNER AND MODE
    # Each corner and mode gets a session of its own, because a session keeps one set of Liberty
    # views and one SDC. The outer run below starts them and collects their rows.
    if {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
        set mode $::env(MODE)
        set cells [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
        set spef [dict get [list ss $spef_ss tt $spef_tt ff $spef_ff] $corner]
        read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cells.lib
        foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
            read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
        }
        read_db $database

        # The kit has no tt extraction of ours, so the nominal rules are run here once, in a
        # session that reads no SDC, and the other tt sessions read its SPEF.
        if {$mode eq "extract"} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
            write_spef $spef_tt
            exit 0
        }

        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
        set clocks [dict get {func {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} shift {scan_clk}} $mode]
        foreach clock $clocks {
            set arrivals {}
            foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
                if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival]} {
                    fail "$corner $mode: no arrival at [get_full_name $pin] (got '$arrival')"
                }
                lappend arrivals $arrival
            }
            if {$arrivals eq ""} {
                fail "$corner $mode: clock $clock reaches no register"
            }
            set sorted [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            puts [format "row %s %s %s %d %.3f %.3f %.3f" $clock $corner $mode [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
        }
        exit 0
    }

    # SESSIONS
    foreach path [list $database $spef_ss $spef_ff] {
        if {![file exists $path]} {
            fail "missing $path"
        }
    }
    file mkdir $scratch
    puts "clock_insertion: database $database"
    set openroad [list openroad -threads 4 -no_init -exit $script]
    set runs {}
    if {![info exists ::env(SPEF_TT)]} {
        lappend runs {tt extract}
    } elseif {![file exists $spef_tt]} {
        fail "missing $spef_tt"
    }
    foreach corner {ss tt ff} {
        foreach mode {func shift} {
            lappend runs [list $corner $mode]
        }
    }
    set rows {}
    foreach run $runs {
        lassign $run corner mode
        set log $scratch/${corner}_$mode.log
        set ::env(CORNER) $corner
        set ::env(MODE) $mode
        if {[catch {exec {*}$openroad > $log 2>@1}]} {
            fail "$corner $mode session failed, see $log"
        }
        if {[catch {exec grep -E {^(ERROR|\[ERROR)} $log} errors] == 0} {
            fail "$corner $mode: $errors"
        }
        foreach line [split [exec cat $log] "\n"] {
            if {[string match "row *" $line]} {
                lappend rows [lrange $line 1 end]
            }
        }
    }
    unset ::env(CORNER) ::env(MODE)

    # TABLE
    set expected [expr {6 * 3 + 3}]
    if {[llength $rows] != $expected} {
        fail "[llength $rows] rows, expected $expected"
    }
    puts ""
    puts [format "%-10s %-6s %-6s %6s %8s %8s %8s" clock corner mode sinks min mean max]
    foreach clock {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 scan_clk} {
        foreach corner {ss tt ff} {
            foreach row $rows {
                lassign $row name row_corner mode count earliest mean latest
                if {$name eq $clock && $row_corner eq $corner} {
                    puts [format "%-10s %-6s %-6s %6d %8.3f %8.3f %8.3f" $clock $corner $mode $count $earliest $mean $latest]
                }
            }
        }
    }
    puts ""
    puts "clock_insertion: late arrivals in ns with the SDC's 5% derate, SRAM clock pins on the typical-only model"
    puts "clock_insertion: tt parasitics from [expr {[info exists ::env(SPEF_TT)] ? $spef_tt : "the nominal extraction in $spef_tt"}]"
} on error {message} {
    fail $message
}
