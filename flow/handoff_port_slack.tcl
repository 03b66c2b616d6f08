# Worst slack in ns of the clocked paths from an input port or to an output port, "-" where none is
# constrained. Paths under set_max_delay are left out, because the timing model has no arc for them.
proc port_slack {port side} {
    set through [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}
