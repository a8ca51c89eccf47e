# ----------------------------------------------------------------
# read_gate.sed
# Core read data gate open in reset
# ----------------------------------------------------------------

/u_read_gate/,/);/ s/\.enable      (access),/.enable      (access_clock_enable),/
