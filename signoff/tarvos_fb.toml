# ----------------------------------------------------------------
# tarvos_fb.toml
# Sign-off configuration of the 103 MHz product
# ----------------------------------------------------------------

# The supply feed points are written by the layout flow beside the
# layout (scripts/power_sources.tcl), so that they always follow its
# power grid. The folder of the final layout is a variable: -D
# layout=FOLDER judges another one.
include = ["signoff/tarvos_fb.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]
design  = "design.json"

[vars]
layout = "build/tarvos_fb"
period = "9.708"

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# Power on the workload run at no more cell area than release 1.0
# (13.93 mW and 436,113 um2 in its sign-off run), the goals of
# release 1.1

[[goal]]
figure = "power_mw"
max    = 11.5

[[goal]]
figure = "cell_area_um2"
max    = 436113
