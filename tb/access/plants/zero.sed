# ----------------------------------------------------------------
# zero.sed
# Projector reads and writes words of zero corrections
# ----------------------------------------------------------------

s/^\(  assign skip *= \)empty_word || zero_word;/\1empty_word;/
