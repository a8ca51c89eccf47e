# ----------------------------------------------------------------
# null_phase_short.sed
# Mapper's null-word phase one word shorter
# ----------------------------------------------------------------

s/assign last_null_word = start_word - 12'd1;/assign last_null_word = start_word - 12'd2;/
