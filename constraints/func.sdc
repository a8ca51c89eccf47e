# ----------------------------------------------------------------
# func.sdc
# Functional mode constraints of the frame builder
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The core clock period is that of the speed grade, 9.708 ns at 103 MHz
# or 8.333 ns at 120 MHz, given by the mode's variables.
set clk_period      $::env(CLK_PERIOD)
set clk_half_period [expr {$clk_period / 2.0}]

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 20.0        [get_ports reg_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# The layout reads this file with SCAN_CONTROLS_FREE set in its
# environment, so that shift paths get hold repair as well.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  # Functional mode: scan shift off and the reset synchronizers in use.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: flops capture their functional data.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------
# Derates
# ----------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.030 [get_ports {cell_ready}]
set_load 0.010 [get_ports {loop_sym_valid loop_sym_start loop_sym_final loop_sym_frame loop_sym_data
                           loop_res_valid loop_res_start loop_res_data}]
set_load 0.020 [get_ports {reg_ack reg_rdata}]
set_load 0.020 [get_ports {scan_out}]

# ----------------------------------------------------------------
# Cell input, west edge, clk
# ----------------------------------------------------------------

set cell_inputs  [get_ports {cell_valid cell_i cell_q cell_kind cell_const cell_rotated cell_frame_start}]
set cell_outputs [get_ports {cell_ready}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 4.4 $cell_inputs
set_input_delay  {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max 4.4 $cell_outputs
set_output_delay {*}$outside -min 0.0 $cell_outputs

# ----------------------------------------------------------------
# Loop buses, east edge, clk
# ----------------------------------------------------------------

set loop_inputs  [get_ports {loop_sym_req loop_time_valid loop_time_start loop_time_data
                             loop_corr_valid loop_corr_start loop_corr_data}]
set loop_outputs [get_ports {loop_sym_valid loop_sym_start loop_sym_final loop_sym_frame loop_sym_data
                             loop_res_valid loop_res_start loop_res_data}]

set_input_delay  {*}$outside -max 3.9 $loop_inputs
set_input_delay  {*}$outside -min 0.0 $loop_inputs
set_output_delay {*}$outside -max 3.9 $loop_outputs
set_output_delay {*}$outside -min 0.0 $loop_outputs

# ----------------------------------------------------------------
# Test ports, north edge
# ----------------------------------------------------------------

# Scan chains 0 to 6 shift on clk and chain 7 on reg_clk. Scan data
# does not move in this mode, but the layout, which leaves the scan
# controls free, needs these delays to repair the hold of the chains.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside -max $clk_half_period $core_scan_inputs
set_input_delay  {*}$outside -min 0.0              $core_scan_inputs
set_output_delay {*}$outside -max $clk_half_period $core_scan_outputs
set_output_delay {*}$outside -min 0.0              $core_scan_outputs

set_input_delay  {*}[at_mean_arrival reg_clk] -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}[at_mean_arrival reg_clk] -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0  [get_ports {scan_out[7]}]

# scan_en and scan_mode hold still in this mode. The layout times them
# free, from the clock edge, so that their trees get the whole period.
set_input_delay  {*}$outside 0.0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------
# Register port, north edge, reg_clk
# ----------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_rdata}]

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 10.0 $reg_inputs
set_input_delay  {*}$outside -min 0.0  $reg_inputs
set_output_delay {*}$outside -max 10.0 $reg_outputs
set_output_delay {*}$outside -min 0.0  $reg_outputs

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# Each reset is given a delay on its own clock, so that no input is left
# without one. The bound below is the one that binds.
set_input_delay {*}[at_mean_arrival clk]     0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0.0 [get_ports reg_rst_n]

# rst_n and reg_rst_n assert asynchronously and are released through
# reset_sync, whose output is timed by recovery and removal. The pin is
# bound to one clk period, which also covers the scan bypass tree that
# the layout sees with scan_mode free.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------
# Register port crossing, reg_clk and clk
# ----------------------------------------------------------------

# Four-phase handshake with two-flop synchronizers on request and
# acknowledge. Address, write data and read data are held stable from
# before the request toggles until the acknowledge returns, so these paths
# need only arrive within one clk period, the shortest synchronizer delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same handshake in the other direction: acknowledge and read data into reg_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
