# ----------------------------------------------------------------
# access_held.sed
# Core access held while the request is up
# ----------------------------------------------------------------

s/idle_q <= ~request_sync;/idle_q <= 1'b1;/
