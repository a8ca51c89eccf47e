# ----------------------------------------------------------------
# unknown_select.sed
# Unknown A_BIST_EN selects the functional port
# ----------------------------------------------------------------

s/(A_BIST_EN == 1'b1)/(A_BIST_EN === 1'b1)/
