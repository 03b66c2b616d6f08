# PORT DRIVERS AND LOADS
# Every input, clocks included, is driven by a buf_4. Every output sees 0.2 pF, about 1 mm of met3 to the
# first repeater at the chip level plus that repeater's input.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.2 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own arcs carry 10%.
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# SLEW LIMIT
# The SRAMs' Liberty limits their address and mask pins to 0.04 ns, which no cell can drive. The flow
# reads a copy of their views without it, and these pins are held to the design's limit below instead.
# Setup and hold at these pins then come from extrapolated typical tables.
set_max_transition 0.75 [current_design]
