# ----------------------------------------------------------------
# tarvos_fb_compact.toml
# Sign-off configuration of the compact derivative
# ----------------------------------------------------------------

# The derivative is the product's RTL, bench and modes in a square slot,
# built and signed off at 103 MHz. Its layout is built by make with
# VARIANT=compact, into its own folder.
include = ["signoff/tarvos_fb_compact.limits.toml", "signoff/tarvos_fb.bench.toml", "signoff/tarvos_fb.common.toml",
           "$layout/power.toml"]
design  = "design.json"

[vars]
layout = "build/tarvos_fb_compact"
period = "9.708"

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# The slot of 1,980.00 by 1,980.00 um. One step of the 0.005 um
# manufacturing grid on one edge moves the area by 9.9 um2.
[[goal]]
figure = "die_area_um2"
min    = 3920390
max    = 3920410

# The product's goals of power on the workload at 103 MHz and of cell area
[[goal]]
figure = "power_mw"
max    = 11.5

[[goal]]
figure = "cell_area_um2"
max    = 436113
