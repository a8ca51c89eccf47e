# ----------------------------------------------------------------
# unchanged.sed
# Every applied cell flagged as moved
# ----------------------------------------------------------------

s/^\(  assign moved *= \)move && step != '0 && room;/\1apply;/
