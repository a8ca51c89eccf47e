# ----------------------------------------------------------------
# read_mask.sed
# Capture banks reach the read data unmasked
# ----------------------------------------------------------------

s/assign selected\[m\] = capture_q & {64{select_q\[m\]}};/assign selected[m] = capture_q;/
