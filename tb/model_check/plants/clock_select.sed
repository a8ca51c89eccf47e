# ----------------------------------------------------------------
# clock_select.sed
# Both ports clocked by A_CLK
# ----------------------------------------------------------------

/wire        clock_mux/s/(A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK/A_CLK/
