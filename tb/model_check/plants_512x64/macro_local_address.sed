# ----------------------------------------------------------------
# macro_local_address.sed
# Fault placed at word bits 8 to 0
# ----------------------------------------------------------------

s/return int'(((word >> 4) << 3) | (word \& 7));/return int'(word) \& 511;/
