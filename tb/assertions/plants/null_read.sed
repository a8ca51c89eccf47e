# ----------------------------------------------------------------
# null_read.sed
# Stream reads the null words again
# ----------------------------------------------------------------

s/^\( *\)assign rd_en   = issue && !empty_word;$/\1assign rd_en   = issue;/
