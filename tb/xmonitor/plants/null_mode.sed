# ----------------------------------------------------------------
# null_mode.sed
# Null words taken from the extended mode always
# ----------------------------------------------------------------

s/\.extended (extended),/.extended (1'b1),/
