# ----------------------------------------------------------------
# pulse_kept.sed
# Drop pulse in flight survives the clear
# ----------------------------------------------------------------

s/drop_pulse_q   <= (drop_any || (drop_backlog_q != 16'd0)) \&\& !drop_clear;/drop_pulse_q   <= drop_any || (drop_backlog_q != 16'd0);/
