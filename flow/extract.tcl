source flow/settings.tcl
set build $::env(FLOW_BUILD)

# PARASITICS OF A ROUTED DATABASE
# Extraction changes the router's patches in the session's database, so it runs in a session of its own
# that writes only the SPEF files: $DATABASE in, $build/${TAG}_ss.spef and _ff.spef out.
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
foreach {scene rules} [list ss $rc_rules_ss ff $rc_rules_ff] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/$::env(TAG)_$scene.spef
}
