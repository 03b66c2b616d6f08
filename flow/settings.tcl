# PLATFORM
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set lib_ss $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_ff $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lef_dir $pdk_ref/sky130_sram_macros/lef
set site unithd
set row_height 2.72
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set power_net VPWR
set ground_net VGND

# Probes and the low-power family are never used. An and2_0 whose left edge abuts an o21ai_0 or a
# decap_12 breaks npc.2 (all 15 spacings of r13), so and2_0 is never used either. Repair took clkbuf_1
# as a wire buffer in r13 and left it driving 127 fF with a 2.4 ns slew; clock buffers below clkbuf_4
# are kept out of the netlist.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
}

# SYNTHESIS
# Synthesis leaves out enable and set-reset flops, so every flop has a scan twin, and delay cells.
# a222oi_1 is the only size of its cell, so repair cannot size it up: a memory read mux of r19 drove
# 1.7 mm through 69 repeaters 24 um apart (-5.8 ns at ss).
set synth_dont_use {
    sky130_fd_sc_hd__a222oi_1
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}
set synth_period_ps 12195
# ABC maps for about two thirds of the period, which leaves room for wires, scan muxes and derates.
set synth_delay_target_ps 8000
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
}

# FLOORPLAN
set core_utilization 0.46
set core_aspect 4.0
set core_margin 10.0                 ;# die edge to core edge, room for pins
set macro_row {matrix estimates refbins bank0 bank1 bank2 bank3}
set macro_orient {sky130_sram_2kbyte_1rw1r_32x512_8 R0 sky130_sram_1kbyte_1rw1r_32x256_8 MX}
# The channels carry the macros' side pins and every net between the bands. Each is sized to what
# crossed it at global route: about 75 nets east of the matrix, 25 to 30 east of the estimates, 10 to 15
# east of bank0 and at most 3 in the others, where 10.9 um is left for the side pins.
set channel_west 50.0
set channel_widths {40.0 30.0 10.9 15.0 10.9 10.9 10.9}  ;# east of each macro in row order
set macro_halo 4.0                   ;# keep-out above and below each macro, for its pin escapes
set pin_layer_horizontal met3
set pin_layer_vertical met2
set lane_span 60.0
set north_pins_over {matrix estimates}

# POWER GRID
set rail_width 0.48
set strap_met4 {-width 1.6 -pitch 55.2 -offset 27.6}
# A VPWR strap must cross the eight-row clock root window at the middle of the row, whose only supply
# it is, so the offset follows the row's height in the core.
set strap_met5 {-width 3.2 -pitch 54.4 -offset 49.0}
set macro_grid_halo 2.0

# PLACEMENT
set place_density 0.60
set signal_layers met1-met4
set clock_layers met3-met4
set conb_padding 1
# A buf_4 at ss passes the 0.75 ns slew limit less 20% (0.6 ns) up to 0.138 pF, which leaves about
# 0.12 pF of wire once the pins are counted.
set max_wire_length 600
# Repair picks its smallest buffer for long wires and spaces it by that buffer's slew reach: with
# buf_1, 50 repeaters every 53 um on one read-data net at placement (r14 first try). Without buf_1
# and buf_2 it took delay cells, about 230 in each run, and a memory read path of r19 passed 65
# repeaters 50 um apart (-5.6 ns at placement).
set repair_dont_use {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__dlygate*
}
set read_band_rows 4                 ;# rows beside a macro that take its read data registers


# CLOCK TREE
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 18             ;# 24 left the leaf nets at 0.15 ns of slew at tt before routing (limit 0.15)
set clock_cluster_diameter 80          ;# um, the tree builder's leaf clusters of the AXI and lane trees
set clock_leaf_diameter 60            ;# um, the span of a core_clk leaf
set clock_trunk 1                    ;# 1 builds the core_clk tree of flow/clock_trunk.py first
set clock_taps 24                    ;# tap slots along each band, about 190 um apart
set clock_tap_fanout 12              ;# leaf drivers on one tap at most
set clock_spine_fanout 8             ;# taps on one spine repeater at most
set clock_gate_cluster_size 8        ;# registers on one clock gate copy at most
set clock_band_driver sky130_fd_sc_hd__clkbuf_16
set clock_trunk_repeaters 1          ;# inverters from each band driver to the centre, an odd count
set clock_repeater sky130_fd_sc_hd__clkinv_16
set clock_inner_driver sky130_fd_sc_hd__clkinv_16
set clock_tap_driver sky130_fd_sc_hd__clkinv_8
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_macro_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set clock_delay_cell sky130_fd_sc_hd__clkbuf_8
set axi_offset_target 0.15           ;# ns, axi_clk mean arrival behind core_clk's
set axi_eco_step 0.25                ;# ns, ss delay of one clock_delay_cell added in the ECO
set balance_rounds 8
set crossing_buffer sky130_fd_sc_hd__buf_8
set hold_margin 0.05
set trunk_spacing {met3 0.9 met4 0.9}   ;# um, three times the minimum, on trunk and spine wires
set trunk_width {met3 0.3 met4 0.3}
# Delay cells at the axi_clk root and on the clock muxes' scan_clk inputs, each with its ss delay in ns at a light load
set scan_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.92 sky130_fd_sc_hd__clkbuf_8 0.25}
# A cell goes in while it overshoots the core arrival by less than this. r18 went 0.41 ns over with half
# the large cell's delay allowed, and its shift hold missed by 0.20 ns at the clock tree stage.
set scan_delay_tolerance 0.125
# The lanes' scan_clk arrival aims this far ahead of the core's. In shift, core-to-lane read pointers
# had about 0.14 ns of hold margin at equal arrival (r18 at ss) and lane-to-core write pointers about 0.8.
set scan_lane_lead 0.3

# ROUTING
set route_adjustments {met1 0.45 met2 0.1 met3 0.1 met4 0.0}
set route_congestion_iterations 10   ;# more rounds only detour the critical nets around the channels
set diode_cell sky130_fd_sc_hd__diode_2
set route_antenna_iterations 5       ;# diode insertion on the global routes
set route_antenna_rounds 3            ;# rounds of diode insertion in the ECO stage, for what is left
set sram_antenna_gate_area 0.06      ;# um2 on every SRAM input, which its LEF leaves out
set route_end_iteration 64
set rc_rules_ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ECO
set macro_output_buffer sky130_fd_sc_hd__buf_4
# Shift-mode hold misses get delay cells on their data pins (flow/shift_hold.tcl), one per pass.
set shift_hold_cell sky130_fd_sc_hd__dlygate4sd1_1
set shift_hold_passes 4
# Repair in the ECO times the nets that it changes on the placement estimate, which was 0.27 ns
# optimistic on r20's worst path (+0.200 ns estimated, -0.068 extracted). In a trial of r21 on r20's
# routed database with a margin of 0.15 ns, the first round planned +0.165 ns and routed -0.099.
set eco_setup_margin 0.3
# Incremental routing of the changed nets converged in 7 iterations in r20's second round; one that
# has not converged by this many is redone from scratch.
set eco_incremental_iterations 16
set eco_slew_margin 5                ;# percent below the 0.75 ns limit for the drivers left after repair
set eco_slew_buffer sky130_fd_sc_hd__buf_8   ;# after a logic driver that no larger size mends
set eco_fanin_slew 0.45              ;# ns, a larger driver's fan-in nets at most, before they are routed again

# FINISHING
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
