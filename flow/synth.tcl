yosys -import
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $pdk_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
    lappend dont_use_args -dont_use $pattern
}

# LIBRARIES
# Cells and macros come in as black boxes, so the kit cells instantiated in RTL are kept as they are.
read_liberty -lib $lib_ss
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# ELABORATION
set parameters {}
if {[info exists ::env(TAPS_PER_BRANCH)] && $::env(TAPS_PER_BRANCH) ne ""} {
    lappend parameters -G TAPS_PER_BRANCH=$::env(TAPS_PER_BRANCH)
}
read_slang --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ARRAYS TO REGISTERS
# Arrays become one register per word before the generic passes, which would otherwise merge the
# words of a delay line into wide ports and name their bits after the first word only.
yosys proc
flatten
opt_expr
opt_clean
memory_collect
memory_map

# CONSTANT REGISTERS
# Flops carry an init value of 0 through the generic stage, so opt_dff still folds a register
# whose input is constant 0 but keeps one whose input is constant 1 (the top bits of the Booth
# rows). A folded 1 makes the registers it feeds differ from the RTL in the sign-off comparison,
# and a folded 0 does not.
setundef -zero -init {t:$*dff*}

# GENERIC SYNTHESIS
# The generic stage stops before its own technology-free ABC pass, which flattens the adders'
# lookahead into long chains. The adders are mapped as Kogge-Stone trees instead, and the
# liberty ABC pass below then keeps their depth.
synth -top $top -flatten -run coarse:fine
opt -fast -full
memory_map
opt -full
# Flop outputs are kept from the gate-level passes on, because these find loads that never reach
# a result (the low bits of a Booth row, bit 0 of the aligner window) and would drop registers
# that the RTL has.
setattr -set keep 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
chformal -remove

# REGISTER NAMES
# Names are taken before the public aliases are purged, so a register keeps the name of the
# array word or signal that it holds rather than that of a port it feeds.
opt_clean
splitnets
yosys rename -wire -move-to-cell t:*DFF*
# The keep then moves from the wires to the flops, because a kept wire survives the purge as an
# alias and costs a buffer.
setattr -set keep 1 t:*DFF*
setattr -unset keep -unset init w:*
opt_clean -purge
tee -q -o $build/synchronizers.txt select -list t:*DFF* a:src=*sync_2ff.sv* a:src=*reset_sync.sv* %u %i

# MAPPING
dfflibmap -liberty $lib_ss {*}$dont_use_args
abc -liberty $lib_ss -D $synth_delay_target_ps {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

# OUTPUT
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
tee -o $build/reports/synth_stat.txt stat -liberty $lib_ss {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
