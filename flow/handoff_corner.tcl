source flow/settings.tcl
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)

proc need {path} {
    if {![file exists $path]} { error "handoff: missing $path" }
    return $path
}

# CORNER
# The SRAMs have a typical view only, so it stands at every corner.
set corner_libs [dict create ss $lib_ss tt $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib ff $lib_ff]
if {![dict exists $corner_libs $corner]} { error "handoff: unknown corner $corner" }
read_liberty [need [dict get $corner_libs $corner]]
foreach master $sram_masters {
    read_liberty [need $build/lib/$master.lib]
}

# ROUTED DESIGN
read_db [need $build/6_final.odb]
set spef [need $handoff/hebe_$corner.spef]
read_spef $spef
