# ----------------------------------------------------------------
# one_macro_enabled.sed
# Both macros enabled on every access
# ----------------------------------------------------------------

# The unselected macro's write and read pins stay low, so it neither
# writes nor drives the read data, and the bench alone passes.
s/^\( *\)assign enable_half = {enable & select, enable & ~select};$/\1assign enable_half = {enable, enable};/
