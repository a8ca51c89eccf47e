# ----------------------------------------------------------------
# null_projector.sed
# Projector reads and writes null words
# ----------------------------------------------------------------

s/^\(  assign skip *= \)empty_word || zero_word;/\1zero_word;/
