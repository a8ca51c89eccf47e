# ----------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the frame builder
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The crossing bounds below keep the core clock period of the speed
# grade, given by the mode's variables.
set clk_period $::env(CLK_PERIOD)

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Shift mode: the reset synchronizers are bypassed so that the tester
# controls every reset directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------
# Ports on clk, half of the shift period
# ----------------------------------------------------------------

set core_inputs [get_ports {cell_valid cell_i cell_q cell_kind cell_const cell_rotated cell_frame_start
                            loop_sym_req loop_time_valid loop_time_start loop_time_data
                            loop_corr_valid loop_corr_start loop_corr_data
                            scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cell_ready
                             loop_sym_valid loop_sym_start loop_sym_final loop_sym_frame loop_sym_data
                             loop_res_valid loop_res_start loop_res_data
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 20.0 $core_inputs
set_input_delay  {*}$outside -min 0.0  $core_inputs
set_output_delay {*}$outside -max 20.0 $core_outputs
set_output_delay {*}$outside -min 0.0  $core_outputs

# ----------------------------------------------------------------
# Ports on reg_clk, half of the shift period
# ----------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata scan_out[7]}]

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 20.0 $reg_inputs
set_input_delay  {*}$outside -min 0.0  $reg_inputs
set_output_delay {*}$outside -max 20.0 $reg_outputs
set_output_delay {*}$outside -min 0.0  $reg_outputs

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# Each reset is given a delay on its own clock, so that no input is left
# without one. The bound below is the one that binds.
set_input_delay {*}[at_mean_arrival clk]     0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0.0 [get_ports reg_rst_n]

# The tester holds rst_n and reg_rst_n inactive while it shifts. With the
# synchronizers bypassed each reset reaches its flops directly, so bound
# that tree by half of the shift period like the other test inputs.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------
# Register port crossing, reg_clk and clk
# ----------------------------------------------------------------

# The handshake paths keep the bound of the functional mode: address,
# write data and read data are held stable while the request and the
# acknowledge pass their two-flop synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same handshake in the other direction: acknowledge and read data into reg_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
