# ----------------------------------------------------------------
# both_enabled.sed
# Both macros enabled on every access
# ----------------------------------------------------------------

# The unselected macro's write and read pins stay low, so the bench
# passes and the wrapper's counts meet the census.
s/^\( *\)assign enable_half = {enable & select, enable & ~select};$/\1assign enable_half = {enable, enable};/
