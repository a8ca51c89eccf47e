# ----------------------------------------------------------------
# clip_count.sdc
# Clock of the clipped-sample count, synthesized alone
# ----------------------------------------------------------------

create_clock -name clk -period 9.708 [get_ports clk]
