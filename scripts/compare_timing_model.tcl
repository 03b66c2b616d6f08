set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
foreach path [list $handoff/hebe_$corner.lib $handoff/hebe.v $handoff/reports/model_func_$corner.sdc $handoff/reports/model_full_$corner.tsv] {
    if {![file exists $path]} { error "compare_timing_model: missing $path" }
}

# MODEL IN A WRAPPER
# The wrapper has the block's ports and one instance of the model.
set netlist [open $handoff/hebe.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*(wire|sky130_|\\)} $line]} {
        break
    }
}
close $netlist
if {![llength $names]} { error "compare_timing_model: no port declared in $handoff/hebe.v" }
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module hebe_model_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  hebe block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_liberty $handoff/hebe_$corner.lib
read_verilog $wrapper_path
link_design hebe_model_top
file delete $wrapper_path

# CONSTRAINTS
# The model carries the block's derates and exceptions in its arcs, so they are not applied again here.
foreach command {set_timing_derate set_max_delay set_false_path} {
    rename $command {}
    proc $command {args} {}
}
source $handoff/reports/model_func_$corner.sdc
source flow/handoff_port_slack.tcl

# PORT PATHS
set full [open $handoff/reports/model_full_$corner.tsv]
set largest {}
set unmatched 0
while {[gets $full line] >= 0} {
    lassign [split $line \t] name max min
    set port [get_ports $name]
    set direction [sta::port_direction $port]
    foreach side {max min} reference [list $max $min] {
        set model [port_slack $port $side]
        # Ports under set_max_delay alone (resets, scan_in, scan_out) have no clocked path in the full view.
        if {$reference eq "-"} continue
        if {$model eq "-"} {
            puts "compare_timing_model: $corner $name $side is timed in one view only (full $reference, model $model)"
            incr unmatched
            continue
        }
        set kind "$direction [expr {$side eq "max" ? "setup" : "hold"}]"
        set difference [expr {$model - $reference}]
        dict incr count $kind
        if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
            dict set largest $kind [list $difference $name]
        }
    }
}
close $full
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
    if {![dict exists $largest $kind]} { error "compare_timing_model: no $kind path was compared at $corner" }
    lassign [dict get $largest $kind] difference name
    puts [format "model  %-6s %-13s %5d %+12.4f  %s" $corner $kind [dict get $count $kind] $difference $name]
}
if {$unmatched} { error "compare_timing_model: $unmatched port checks are timed in one view only at $corner" }
