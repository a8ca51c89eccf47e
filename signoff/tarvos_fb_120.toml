# ----------------------------------------------------------------
# tarvos_fb_120.toml
# Sign-off configuration of the 120 MHz grade
# ----------------------------------------------------------------

# The supply feed points are written by the layout flow beside the
# layout (scripts/power_sources.tcl), so that they always follow its
# power grid. The folder of the final layout is a variable: -D
# layout=FOLDER judges another one.
include = ["signoff/tarvos_fb_120.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]

[vars]
layout = "build/tarvos_fb"
period = "8.333"

# The workload runs at the grade's period
[power]
workload = "test=workload +period_ns=8.333"

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# The power goal of release 1.1 scaled by frequency (11.5 mW x 120 /
# 103), at the same cell area

[[goal]]
figure = "power_mw"
max    = 13.4

[[goal]]
figure = "cell_area_um2"
max    = 436113
