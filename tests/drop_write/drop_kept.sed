# ----------------------------------------------------------------
# drop_kept.sed
# Window drop flags survive the clear
# ----------------------------------------------------------------

s/time_drop_q    <= time_drop \&\& !drop_clear;/time_drop_q    <= time_drop;/
s/correct_drop_q <= correct_drop \&\& !drop_clear;/correct_drop_q <= correct_drop;/
