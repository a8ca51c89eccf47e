# ----------------------------------------------------------------
# clear_level.sed
# Loop's clear held while the request is up
# ----------------------------------------------------------------

s/assign drop_clear = dropped_clear;/assign drop_clear = dropped_clear | (request_sync \& write \& (address == ADDRESS_DROPPED));/
