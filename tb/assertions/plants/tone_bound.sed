# ----------------------------------------------------------------
# tone_bound.sed
# Written-back cells tagged as reserved tones
# ----------------------------------------------------------------

# A tone value beyond T is streamed on loop_sym in the next symbol
# pass, ahead of the next correction read, and the bench stops there.
# A wrong tag is not streamed, so an L1 cell extended past T reaches
# the check as a tone.
s/^\( *\)new_cell <= {tag_s5, new_q, new_i};$/\1new_cell <= {tag_s5 | 8'h03, new_q, new_i};/
