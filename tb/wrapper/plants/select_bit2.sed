# ----------------------------------------------------------------
# select_bit2.sed
# Macro select from address bit 2
# ----------------------------------------------------------------

# The local address still drops bit 3 and keeps bit 2, so words that
# differ in bit 3 alone share one macro word.
s/^\( *\)assign select        = address\[3\];$/\1assign select        = address[2];/
