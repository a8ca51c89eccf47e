# ----------------------------------------------------------------
# null_write.sed
# Projector writes back every word taken
# ----------------------------------------------------------------

s/^\( *\)assign wr_en   = pending_q\[WRITE_DELAY\] && !restart && (moved != 2'b00);$/\1assign wr_en   = pending_q[WRITE_DELAY] \&\& !restart;/
