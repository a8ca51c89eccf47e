# ----------------------------------------------------------------
# idle_macro.sed
# Write pins not gated by the macro select
# ----------------------------------------------------------------

# The unselected macro takes A_WEN with A_MEN low, which writes nothing,
# so the bench alone passes.
s/^\( *\)assign write_half  = {write & enable & select, write & enable & ~select};$/\1assign write_half  = {write \& enable, write \& enable};/
