# SPEED GRADE
# Every period, uncertainty and budget below follows the grade's core_clk period in ps
# (specification, Speed grades). A grade's own SDC sets ::cmp_lane_core_period and reads this
# file; without it, this is the base grade at 1,000 ps.
set core_period [expr {[info exists ::cmp_lane_core_period] ? $::cmp_lane_core_period : 1000}]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$core_period * 3 / 100}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DIVIDED CLOCKS
# The dividing gates pass every second and every fourth core_clk pulse, so mc_clk and meta_clk
# rise with core_clk and stay high for half its period.
create_generated_clock -name mc_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
  [get_pins u_clk_rst.u_mc_gate.u_icg/GCLK]
set_clock_uncertainty -setup [expr {2 * $core_period * 3 / 100}] [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

# meta_clk is the same gate's output one core_clk pulse in four.
create_generated_clock -name meta_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 9} \
  [get_pins u_clk_rst.u_meta_gate.u_icg/GCLK]
set_clock_uncertainty -setup [expr {4 * $core_period * 3 / 100}] [get_clocks meta_clk]
set_clock_uncertainty -hold 8 [get_clocks meta_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects core_clk and ring_clk at the clock muxes, uses the reset synchronizers
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts, so the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# HOST PORT
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$core_period * 2 / 5}] [get_ports -filter "direction == input" host_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$outside -max [expr {$core_period * 2 / 5}] [get_ports -filter "direction == output" host_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" host_*]

# MEMORY PORT
set outside [at_mean_arrival mc_clk]
set_input_delay {*}$outside -max [expr {2 * $core_period / 2}] [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$outside -max [expr {2 * $core_period / 2}] [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mc_*]

# METADATA PORT
set outside [at_mean_arrival meta_clk]
set_input_delay {*}$outside -max [expr {4 * $core_period * 9 / 20}] [get_ports -filter "direction == input" meta_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" meta_*]
set_output_delay {*}$outside -max [expr {4 * $core_period * 9 / 20}] [get_ports -filter "direction == output" meta_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" meta_*]

# RING
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in*}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out*}]
set_input_delay {*}$outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$outside -min 0 [get_ports ring_rst_n]

# CLOCK, RESET AND TEST PINS
set outside [at_mean_arrival core_clk]
set core_pins [get_ports {scan_clk por_rst_n core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [expr {$core_period * 2 / 5}] $core_pins
set_input_delay {*}$outside -min 0 $core_pins
set_output_delay {*}$outside -max [expr {$core_period * 2 / 5}] [get_ports {scan_out* phase_mc phase_meta}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* phase_mc phase_meta}]

# RING CROSSINGS
# ring_clk is asynchronous to core_clk and meta_clk. Every crossing is a request or acknowledge into
# a two-flop synchronizer, or data that the handshake holds stable, so each direction is bounded by
# one period of the faster clock without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status snapshot and acknowledge from core_clk, bounded by one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Command and request into meta_clk, bounded by one meta_clk period.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks meta_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks meta_clk]

# Status snapshot and acknowledge from meta_clk, bounded by one meta_clk period.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_clocks meta_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks meta_clk] -to [get_clocks ring_clk]

# DOMAIN RESETS
# Each domain reset is an asynchronous pin that reaches only the first stage of its synchronizer in
# functional mode, bounded by one period of that domain's clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_clk_rst.u_core_rst_sync.stage1*/D]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_clk_rst.u_core_rst_sync.stage1*/D]

# The mc_clk domain reset, bounded by one mc_clk period.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports mc_rst_n] -to [get_pins u_clk_rst.u_mc_rst_sync.stage1*/D]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports mc_rst_n] -to [get_pins u_clk_rst.u_mc_rst_sync.stage1*/D]

# The meta_clk domain reset, bounded by one meta_clk period.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_ports meta_rst_n] -to [get_pins u_clk_rst.u_meta_rst_sync.stage1*/D]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports meta_rst_n] -to [get_pins u_clk_rst.u_meta_rst_sync.stage1*/D]

# The ring_clk domain reset, bounded by one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_clk_rst.u_ring_rst_sync.stage1*/D]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_clk_rst.u_ring_rst_sync.stage1*/D]
