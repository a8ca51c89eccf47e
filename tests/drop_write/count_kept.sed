# ----------------------------------------------------------------
# count_kept.sed
# Drop pulse in the clear's cycle counted
# ----------------------------------------------------------------

/if (dropped_clear) begin/{
n
s/dropped_q <= '0;/dropped_q <= {15'd0, drop_pulse};/
}
