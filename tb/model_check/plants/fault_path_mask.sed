# ----------------------------------------------------------------
# fault_path_mask.sed
# Write mask bit 0 ignored while a fault is armed
# ----------------------------------------------------------------

s/new_word = (old_word & ~mask) | (data & mask);/new_word = (old_word \& ~mask) | (data \& mask \& ~64'h1);/
