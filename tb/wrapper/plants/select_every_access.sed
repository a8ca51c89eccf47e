# ----------------------------------------------------------------
# select_every_access.sed
# Read select loaded on writes too
# ----------------------------------------------------------------

# A write to the other macro then moves rdata to that macro's last read.
s/^\( *\)if (read) begin$/\1if (enable) begin/
