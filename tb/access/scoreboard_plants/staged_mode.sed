# ----------------------------------------------------------------
# staged_mode.sed
# Symbol's carrier mode taken from the staged setting
# ----------------------------------------------------------------

s/^\( *fill_extended_q *<= \)active_q\.extended;/\1staged_q.extended;/
