# ----------------------------------------------------------------
# unread_zero.sed
# Capture banks unmasked while no bank is selected
# ----------------------------------------------------------------

s/^\( *\)assign selected\[m\] = capture_q & {64{select_q\[m\]}};$/\1assign selected[m] = capture_q \& {64{select_q[m] || select_q == '0}};/
