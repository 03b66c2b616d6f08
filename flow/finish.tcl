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
read_db $build/5_6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# NAMES
# A register that drives an output port through its buffer carries the port's name, and so does the
# port's net. In a SPEF the net's inner nodes (NAME:N) then read as pins of that register, so they are
# lost. Such registers take the suffix _reg, a renaming that the equivalence checks allow.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach candidate [lsort -unique [list $name [string map {"\[" "\\\[" "\]" "\\\]"} $name]]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            $inst rename "${candidate}_reg"
            incr renamed
        }
    }
}
puts "names: $renamed registers named after a port take the suffix _reg"

# FILL
# Decap goes in ahead of the plain fill. Both go in after routing, on sites that the router left free.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE, DEF AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [list $tap_cell {*}$fill_cells sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8]
write_verilog -remove_cells $physical $build/6_final.v
report_design_area > $reports/final_area.txt

# PARASITICS AND TIMING
# Extraction drops the router's patches in the database, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
foreach {scene rules} [list ss $rc_rules_ss ff $rc_rules_ff] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/6_final_$scene.spef
}
foreach scene {ss ff} {
    read_spef -corner $scene $build/6_final_$scene.spef
}
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set summary [open $reports/final_timing.txt w]
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
        puts $summary [format "%-3s %-4s worst %8.3f ns  total %10.3f ns" $scene $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
}
close $summary
puts [exec cat $reports/final_timing.txt]
