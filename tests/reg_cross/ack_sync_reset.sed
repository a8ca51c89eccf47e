# ----------------------------------------------------------------
# ack_sync_reset.sed
# Core reset clears both acknowledge synchronizer stages
# ----------------------------------------------------------------

/u_ack_sync/,/);/ s/\.rst_n   (reg_rst_n),/.rst_n   (reg_rst_n \& rst_n),/
