# ----------------------------------------------------------------
# backlog_kept.sed
# Drop backlog survives the clear
# ----------------------------------------------------------------

s/if (drop_clear) begin/if (1'b0) begin/
