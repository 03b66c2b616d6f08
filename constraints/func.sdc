# CLOCKS
create_clock -name core_clk -period 12.195 [get_ports core_clk]
# axi_clk comes from the chip divider at half the core rate, rising edges aligned, and is timed against core_clk
# as a related clock ("Beyond Synthesis: Verifying Your Design Actually Works", Clock Definitions and
# Specifications, Related Clocks).
create_clock -name axi_clk -period 24.39 [get_ports axi_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 32.0 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 0.366 [get_clocks core_clk]
set_clock_uncertainty -setup 0.732 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.96 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Functional mode: every root mux passes its functional clock and every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# CORE_CLK: TAP-WEIGHT PORT
set core_outside [at_mean_arrival core_clk]
set tap_port [get_ports {tap_weight[*] tap_load}]
set_output_delay {*}$core_outside -max 4.9 $tap_port
set_output_delay {*}$core_outside -min 0.3 $tap_port

# AXI_CLK: AXI4-LITE AND INTERRUPT
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_bready axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}$axi_outside -max 12.2 $axi_inputs
set_input_delay {*}$axi_outside -min 1.0 $axi_inputs
set_output_delay {*}$axi_outside -max 12.2 $axi_outputs
set_output_delay {*}$axi_outside -min 1.0 $axi_outputs

# LANE_CLK0..3: LANE DATA
# The PHY's data window is given at the pin, so these count from the lane clock's edge at its port.
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 13.3 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min 1.0 [get_ports lane_data$lane*]
}

# RESETS
# The reset ports are asynchronous. They reach only reset synchronizers and the lane-in-reset flag
# synchronizers, which re-time the release, so only the wire is bounded.
set reset_ports [get_ports {core_rst_n axi_rst_n lane_rst_n*}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# LANE AND CORE CROSSINGS
# Each crossing keeps a maximum delay rather than a plain false path, which would leave the wire unbounded
# ("Beyond Synthesis: Verifying Your Design Actually Works", False Paths, False Path Cautions).
set lane_registers [all_registers -clock [get_clocks lane_clk*]]
set core_registers [all_registers -clock [get_clocks core_clk]]
set write_pointer_first [get_cells {u_lane_rx*.write_pointer_sync.synchronizer_first*}]
set read_pointer_first [get_cells {u_lane_rx*.read_pointer_sync.synchronizer_first*}]
set flag_first [get_cells {u_lane_rx*.word_lock_sync.synchronizer_first* u_lane_rx*.buffer_high_sync.synchronizer_first* u_lane_rx*.lane_reset_core_sync.synchronizer_first*}]
set lane_storage [get_cells {u_lane_rx*.storage*}]

# Gray write pointer, lane to core. One bit changes per word and a two-flop synchronizer takes it, so only
# the path is bounded, to the specification's 6.0 ns from launch to the first stage.
set_max_delay 6.0 -ignore_clock_latency -from $lane_registers -to $write_pointer_first
set_false_path -hold -from $lane_registers -to $write_pointer_first

# Gray read pointer, core to lane, for the buffer-high warning. Same scheme and bound as the write pointer.
set_max_delay 6.0 -ignore_clock_latency -from $core_registers -to $read_pointer_first
set_false_path -hold -from $core_registers -to $read_pointer_first

# Word lock, buffer high and lane-in-reset, each a level that holds for many core cycles, into their
# core synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from $lane_registers -to $flag_first
set_false_path -hold -from $lane_registers -to $flag_first

# Elastic storage to the core read side, bounded to the specification's 10 ns. A word is read only after
# its write pointer has passed the synchronizer, two core cycles after it was written, so the storage is
# stable whenever it is sampled.
set_max_delay 10.0 -ignore_clock_latency -from $lane_storage -to $core_registers
set_false_path -hold -from $lane_storage -to $core_registers

# SCAN PORTS AND LOCKUP LATCHES
# With scan_en at 0 every scan flop takes D, so scan_in is never captured, scan_out carries nothing
# the chip reads, and a lockup latch feeds only an SCD pin in another domain. These paths are bounded
# like the reset ports instead of being timed against a functional clock. The input delay only gives
# scan_in a clocked arrival, without which the first SCD of every chain is an unconstrained endpoint.
set_input_delay {*}$core_outside 0.0 [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Global placement reads this file before the chains are stitched, when there is no latch yet.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
    set_max_delay 10.0 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}
