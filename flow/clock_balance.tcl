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
