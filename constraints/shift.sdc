# CLOCKS
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: every root mux passes scan_clk, every domain reset bypasses its synchronizer, and the
# reset ports are held inactive so that a shifted pattern never resets a domain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n lane_rst_n*}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Port budgets count from the mean arrival of scan_clk at the registers, as the sign-off tool's timing
# rules ask, so that the clock tree's insertion is not charged to the tester's window.
set scan_outside [at_mean_arrival scan_clk]

# SCAN_CLK: CHAINS
set_input_delay {*}$scan_outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 1.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 1.0 [get_ports scan_out*]

# SCAN_CLK: FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the functional outputs while it shifts. They are
# given the same window as the chain ports so that every path has a bound.
set data_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_bready axi_ar* axi_rready lane_data*}]
set data_outputs [get_ports -filter "direction == output" {axi_* irq tap_*}]
set_input_delay {*}$scan_outside -max 20.0 $data_inputs
set_input_delay {*}$scan_outside -min 1.0 $data_inputs
set_output_delay {*}$scan_outside -max 20.0 $data_outputs
set_output_delay {*}$scan_outside -min 1.0 $data_outputs
