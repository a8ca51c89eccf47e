# ----------------------------------------------------------------
# zero_read.sed
# Projector reads words with zero corrections
# ----------------------------------------------------------------

s/^\( *\)assign skip      = empty_word || zero_word;$/\1assign skip      = empty_word;/
